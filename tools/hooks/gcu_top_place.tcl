# The router also repairs nets into and over the slices against switching
# neighbours. No limit asks for that, and on the spine it cost 1,400 to 2,600
# buffers, so it is turned off for the top's placement.
set_signoff_parts -noise_cures 0
