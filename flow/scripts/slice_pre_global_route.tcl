# Hold buffers that the repair at global routing adds keep a site of space on each
# side, as those of the clock tree step do, so that the densest rows stay routable.
set_placement_padding -masters [get_lib_cells */HB*] -left 1 -right 1
