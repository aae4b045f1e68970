# signals may not leave Metal5, the top layer of the locked limits
set signal_layers Metal2-TopMetal1
