# Core clock period of the 117.96 MHz grade (96 times the chip rate), for the
# block of release 2.1 and the compact derivative revelstoke_each_compact.
# Each grade reads its period file ahead of constraints/func.sdc, so the
# grades' constraints differ in this value alone. The port budgets in ns are
# the neighbours' and stay at every grade.
set core_period 8.477
