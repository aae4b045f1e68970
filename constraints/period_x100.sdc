# Core clock period of the 122.88 MHz grade (100 times the chip rate), for
# the compact derivative's faster grade revelstoke_each_compact_x100, read
# ahead of constraints/func.sdc.
set core_period 8.138
