# No SLVT cells from the top's repairs
#
# Without the placer's buffers, setup repair after the tree met its paths by swapping about 800
# synthesized cells to SLVT, which took the SLVT share from 4.2% to 7.6% (leakage with it). The
# repairs keep to LVT and RVT; the timing paths of the top have the room for that.
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
