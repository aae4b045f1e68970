# signals may not leave Metal5, the top layer of the locked limits
set signal_layers Metal2-TopMetal1

# release 2.1's outline, whose die of 3,160.32 x 790.02 um is over the
# derivative's 2,000,000 um2
set core_width 3120.00
set core_height 744.66
