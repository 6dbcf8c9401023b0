# Tools behind the own checks; kept apart from tools.mk, which every layout stage depends on

# Four-state reset check in poppy, on the RTL or a netlist, with its work folder (xcheck-run,DIR,rtl)
xcheck-run = env XCHECK_WORK=$(1) XCHECK_DESIGN=$(DESIGN_FILE) $(ROOT)/tools/xcheck.sh $(2)

# Equivalence of the final netlist with the RTL, in a folder of its own
define equiv-final-run
$(ROOT)/tools/eqcheck.sh $(1) $(2) $(BUILD)/synth/rtl "$$(cat $(BUILD)/synth/rtl/files)" $(THREADS)
endef
