ifndef ROUTE_MK
ROUTE_MK := 1

# HOOKS
# laypnr's own steps between the OpenROAD commands of flow/cts.tcl, flow/route.tcl and flow/finish.tcl.
export POST_CTS_TCL = tools/hooks/post_cts.tcl
export POST_ROUTE_TCL = tools/hooks/post_route.tcl
export ROUTE_CHECKS_TCL = tools/hooks/route_checks.tcl

# CLOCK TREE OPTIONS
# laypnr's tree builder spends skew on timing unless it is bounded, and takes a slew aim for the register pins.
export CTS_TOOL_ARGS = -max_skew $(CTS_MAX_SKEW) -max_slew $(CTS_MAX_SLEW)

ROUTE_HOOKS = tools/route.mk $(POST_CTS_TCL) $(POST_ROUTE_TCL) $(ROUTE_CHECKS_TCL)
endif
