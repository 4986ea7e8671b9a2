# Scan shift simulation of a routed netlist: $(call scan_simulate,FILE_LIST)
#
# The netlist runs from X on the kit's combinational models and our own models of the
# clocked cells, with no specify paths. The slice (47,000 cells, 7,900 cycles) took 6 s
# on four threads, and the top with its eight slices 15 s. A run past the limit fails.
SCAN_SIM_THREADS ?= 4
SCAN_SIM_LIMIT ?= 1800
scan_simulate = timeout $(SCAN_SIM_LIMIT) $(call simulate,$(1),scan_shift_tb,1,-nospecify --threads $(SCAN_SIM_THREADS))
