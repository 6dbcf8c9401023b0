# Tools behind the own checks; kept apart from tools.mk, which every layout stage depends on

# Four-state reset check in poppy, on the RTL or a netlist, with its work folder (xcheck-run,DIR,rtl)
xcheck-run = env XCHECK_WORK=$(1) $(ROOT)/tools/xcheck.sh $(2)
