# Scan shift simulation of a routed netlist: $(call scan_simulate,FILE_LIST)
#
# The netlist runs from X on the kit's combinational models and our own models of the
# clocked cells, with no specify paths. The slice (2 x 7,854 cycles around one capture)
# took about 19 s on four threads, and the top with its eight slices 13 s. A run past the
# limit fails.
SCAN_SIM_THREADS ?= 4
SCAN_SIM_LIMIT ?= 1800
scan_simulate = timeout $(SCAN_SIM_LIMIT) $(call simulate,$(1),scan_shift_tb,1,-nospecify --threads $(SCAN_SIM_THREADS))
