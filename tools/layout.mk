# Place and route tool
LAYOUT_TOOL ?= laypnr
LAYOUT_RUN = $(LAYOUT_TOOL) -exit
