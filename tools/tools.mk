ifndef TOOLS_MK
TOOLS_MK := 1

# Synthesis runs gatesyn, placement and routing run laypnr; both take the flow's scripts as they stand.
SYNTH_EXE ?= gatesyn
PNR_EXE ?= laypnr
EQUIV_EXE ?= eqcheck
SYNTH = $(SYNTH_EXE) tools/synth.tcl
PNR = $(PNR_EXE) -exit

# HOOKS
export POST_PLACE_TCL = tools/hooks/post_place.tcl
endif
