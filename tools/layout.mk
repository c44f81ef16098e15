# Place and route tool
LAYOUT_TOOL ?= laypnr
LAYOUT_RUN = $(LAYOUT_TOOL) -exit

# Procedures that stand in for the tool's own commands in the flow scripts
LAYOUT_HOOKS ?= tools/layout_hooks.tcl
export LAYOUT_HOOKS
