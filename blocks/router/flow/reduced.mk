# Router block, reduced configuration

export DESIGN_NICKNAME = router_reduced
ROUTER_USE_SRAM = 0
ROUTER_PARAMS = NUM_VC 2 FLIT_WIDTH 16 WORD_WIDTH 8 COORD_WIDTH 2 LEN_WIDTH 3 BUF_DEPTH 4 \
  NI_FIFO_DEPTH 8 NUM_CHAINS 4 USE_SRAM 0
export CORE_AREA = 18.24 18.9 552.96 551.88
export DIE_AREA = 0 0 571.2 570.78
export MACRO_PLACEMENT_TCL =
export SCAN_SPEC = $(ROUTER_ROOT)/blocks/router/constraints/chains_reduced.tcl

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
