# signals may not leave Metal5, the top layer of the locked limits
set signal_layers Metal2-TopMetal1

# a core other than the one frozen at RTL freeze
set core_width 3000.00
