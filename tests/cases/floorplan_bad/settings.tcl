# signals may not leave Metal5, the top layer of the locked limits
set signal_layers Metal2-TopMetal1

# the outline frozen before the die was made 4:1, whose die is 3.81:1
set core_width 3039.84
set core_height 763.56
