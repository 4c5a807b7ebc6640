# Router block targets

ROUTER_CONFIG := $(CURDIR)/blocks/router/flow/config.mk
ROUTER_WORK := $(CURDIR)/build/router
ROUTER_RESULTS := $(ROUTER_WORK)/results/ihp-sg13g2/router
ROUTER_STAMPS := $(ROUTER_WORK)/stamps
ROUTER_REDUCED_CONFIG := $(CURDIR)/blocks/router/flow/reduced.mk
ROUTER_REDUCED_WORK := $(CURDIR)/build/router_reduced
ROUTER_REDUCED_RESULTS := $(ROUTER_REDUCED_WORK)/results/ihp-sg13g2/router_reduced
ROUTER_SRAM := RM_IHPSG13_1P_64x64_c2_bm_bist
ESCAN_REORDER ?= 0
ESCAN_REORDER_REDUCED ?= 1
ROUTER_KIT_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
ROUTER_VIEWS := $(foreach corner,slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C,\
  $(ROUTER_WORK)/views/$(ROUTER_SRAM)_$(corner).lib)

# Inputs of each stage, hashed by content
ROUTER_RTL := $(shell $(PYTHON_EXE) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  designs/router.json 2>/dev/null)
ROUTER_START_INPUTS := designs/router.json $(ROUTER_RTL) blocks/router/flow/config.mk \
  blocks/router/flow/macros.tcl blocks/router/constraints/router.sdc \
  flow/scan_replace.tcl flow/dont_touch.tcl flow/post_global_place.tcl flow/tapcell.tcl \
  flow/make_tracks.tcl flow/pdn.tcl flow/layer_rc.tcl flow/sram_liberty.sh flow/start.sh flow/start_record.tcl \
  $(FLOW_HOME)/platforms/ihp-sg13g2/config.mk
ROUTER_FLOW_INPUTS := blocks/router/flow/config.mk blocks/router/constraints/router.sdc \
  blocks/router/constraints/chains.tcl flow/stitch.tcl flow/scan_chains.tcl flow/dont_touch.tcl \
  flow/pre_resize.tcl flow/post_cts.tcl flow/clock_sinks.tcl flow/functional_clocks.tcl \
  flow/pre_global_route.tcl flow/post_global_route.tcl flow/legalise.tcl flow/repair_parasitics.tcl \
  flow/variant.sh
ROUTER_TOOL_INPUTS := $(sort $(wildcard tool/escan/*.tcl)) flow/escan_stitch.tcl \
  flow/escan_reorder.tcl blocks/router/constraints/router_shift.sdc
# The baseline and the judged run get every block check of a release; the
# other variants get those that bar 4 and the band read
ROUTER_CHECKS := timing,routing,drc,placement,equiv
ROUTER_RELEASE_CHECKS := $(ROUTER_CHECKS),crossings,structure,gatesim,macros,grid,antenna,power,ir,lvs
ROUTER_SIGNOFF = flow/signoff_variant.sh build/signoff/router-$(1) $(1) build/router $(ROUTER_CHECKS)
ROUTER_STAGE := STAGE_KEY="$$(openroad -version 2>/dev/null | head -1) $$(yosys -V 2>/dev/null)" \
  flow/stage.sh

.PHONY: router-views router-start router-baseline router-reruns router-seed2 router-seed3 \
  router-reverse router-escan router-signoff-baseline router-signoff-seed2 router-signoff-seed3 \
  router-signoff-reverse router-band router-band-reverse router-reduced router-all router-signoff-escan \
  router-judge-baseline router-judge-escan router-escan-reorder router-judge-escan-reorder \
  router-signoff-escan-reorder router-judge-reverse router-escan-clone \
  router-judge-escan-clone router-signoff-escan-clone router-escan-interleave \
  router-judge-escan-interleave router-signoff-escan-interleave router-interleave-outcome router-wire-budget \
  router-bar4 router-escan-inner router-judge-escan-inner router-signoff-escan-inner

# SRAM Liberty copies with a readable load limit
router-views: $(ROUTER_VIEWS)

$(ROUTER_WORK)/views/%.lib: $(ROUTER_KIT_LIB)/%.lib flow/sram_liberty.sh
	flow/sram_liberty.sh $< $@

# Frozen start: synthesis to global placement
router-start: router-views
	$(ROUTER_STAGE) $(ROUTER_STAMPS)/start.sha $(ROUTER_RESULTS)/base/3_3_place_gp.odb \
	  -- $(ROUTER_START_INPUTS) -- flow/start.sh $(ROUTER_CONFIG) $(ROUTER_WORK)


# Clock study. Each candidate pair of periods (clk_ni_clk, in ns) runs the
# whole stock flow from synthesis with the stock stitch, in a work folder of
# its own, and sign-off times the routed block. The committed periods are
# the router-start and router-baseline targets themselves.
ROUTER_PERIOD_WORK = $(CURDIR)/build/router_period/$(1)
ROUTER_PERIOD_ENV = ROUTER_CLK_PERIOD=$(word 1,$(subst _, ,$(1))) \
  ROUTER_NI_CLK_PERIOD=$(word 2,$(subst _, ,$(1)))

router-period-start-%: router-views
	$(ROUTER_STAGE) $(call ROUTER_PERIOD_WORK,$*)/stamps/start.sha \
	  $(call ROUTER_PERIOD_WORK,$*)/results/ihp-sg13g2/router/base/3_3_place_gp.odb \
	  -- $(ROUTER_START_INPUTS) -- env $(call ROUTER_PERIOD_ENV,$*) \
	  flow/start.sh $(ROUTER_CONFIG) $(call ROUTER_PERIOD_WORK,$*)

router-period-%: router-period-start-%
	$(ROUTER_STAGE) $(call ROUTER_PERIOD_WORK,$*)/stamps/stock.sha \
	  $(call ROUTER_PERIOD_WORK,$*)/results/ihp-sg13g2/router/stock/6_final.odb \
	  -- $(call ROUTER_PERIOD_WORK,$*)/stamps/start.sha $(ROUTER_FLOW_INPUTS) \
	  -- env $(call ROUTER_PERIOD_ENV,$*) STITCH_MODE=stock \
	  flow/variant.sh $(ROUTER_CONFIG) $(call ROUTER_PERIOD_WORK,$*) stock base stitch
	env $(call ROUTER_PERIOD_ENV,$*) flow/signoff_variant.sh build/signoff/router-period-$* stock \
	  build/router_period/$* timing,routing,placement

# A candidate that the stock flow cannot take to the end is a result of the
# study, not a failure of the build: its outcome, routed and signed off or
# stopped with the flow's error lines, is kept in
# build/signoff/router-period-CLK_NICLK.outcome, and the target fails only
# when no outcome can be written.
router-period-outcome-%: router-views
	mkdir -p build/signoff
	if $(MAKE) router-period-$*; then \
	  echo "ROUTED: signed off" > build/signoff/router-period-$*.outcome; \
	else \
	  { echo "STOPPED: the flow or sign-off of the $* candidate failed"; \
	    grep -h "^\[ERROR\|^Error" $(call ROUTER_PERIOD_WORK,$*)/logs/ihp-sg13g2/router/*/*.log \
	      || echo "no error line in the flow's logs"; } > build/signoff/router-period-$*.outcome; \
	fi
	cat build/signoff/router-period-$*.outcome

# The tool's whole pass on a candidate's start, so that the chosen period's
# start has it without a rerun
router-period-escan-%: router-period-start-%
	$(ROUTER_STAGE) $(call ROUTER_PERIOD_WORK,$*)/stamps/escan_inner.sha \
	  $(call ROUTER_PERIOD_WORK,$*)/results/ihp-sg13g2/router/escan_inner/6_final.odb \
	  -- $(call ROUTER_PERIOD_WORK,$*)/stamps/start.sha $(ROUTER_FLOW_INPUTS) $(ROUTER_TOOL_INPUTS) \
	  -- env $(call ROUTER_PERIOD_ENV,$*) STITCH_MODE=escan ESCAN_REORDER=1 ESCAN_INNER_ORDER=on \
	  flow/variant.sh $(ROUTER_CONFIG) $(call ROUTER_PERIOD_WORK,$*) escan_inner base stitch

# Stock stitch on the frozen start, then the stock flow to the end
router-baseline: router-start
	$(ROUTER_STAGE) $(ROUTER_STAMPS)/stock.sha $(ROUTER_RESULTS)/stock/6_final.odb \
	  -- $(ROUTER_STAMPS)/start.sha $(ROUTER_FLOW_INPUTS) \
	  -- env STITCH_MODE=stock \
	  flow/variant.sh $(ROUTER_CONFIG) $(ROUTER_WORK) stock base stitch

# Noise band: two other router seeds on the baseline's global route, and the
# stock chains reversed on the same placement (informational). Each is a
# target of its own, so that make -j3 runs them side by side.
router-reruns: router-seed2 router-seed3 router-reverse

router-seed2 router-seed3: router-seed%: router-baseline
	$(ROUTER_STAGE) $(ROUTER_STAMPS)/stock_seed$*.sha $(ROUTER_RESULTS)/stock_seed$*/6_final.odb \
	  -- $(ROUTER_STAMPS)/stock.sha -- env OR_SEED=$* \
	  flow/variant.sh $(ROUTER_CONFIG) $(ROUTER_WORK) stock_seed$* stock route

router-reverse: router-start
	$(ROUTER_STAGE) $(ROUTER_STAMPS)/stock_reverse.sha $(ROUTER_RESULTS)/stock_reverse/6_final.odb \
	  -- $(ROUTER_STAMPS)/start.sha $(ROUTER_FLOW_INPUTS) \
	  -- env STITCH_MODE=stock_reverse \
	  flow/variant.sh $(ROUTER_CONFIG) $(ROUTER_WORK) stock_reverse base stitch

# The tool's stitch alone: escan stitch on the frozen start, in the same
# flow, with no reorder after the tree
router-escan: router-start
	$(ROUTER_STAGE) $(ROUTER_STAMPS)/escan.sha $(ROUTER_RESULTS)/escan/6_final.odb \
	  -- $(ROUTER_STAMPS)/start.sha $(ROUTER_FLOW_INPUTS) $(ROUTER_TOOL_INPUTS) \
	  -- env STITCH_MODE=escan ESCAN_REORDER=$(ESCAN_REORDER) \
	  flow/variant.sh $(ROUTER_CONFIG) $(ROUTER_WORK) escan base stitch

# The first attempt at bar 1: escan stitch on the frozen start, then escan
# reorder on the built tree moving whole blocks only, in the same flow
router-escan-reorder: router-start
	$(ROUTER_STAGE) $(ROUTER_STAMPS)/escan_reorder.sha $(ROUTER_RESULTS)/escan_reorder/6_final.odb \
	  -- $(ROUTER_STAMPS)/start.sha $(ROUTER_FLOW_INPUTS) $(ROUTER_TOOL_INPUTS) \
	  -- env STITCH_MODE=escan ESCAN_REORDER=1 ESCAN_INNER_ORDER=off \
	  flow/variant.sh $(ROUTER_CONFIG) $(ROUTER_WORK) escan_reorder base stitch

# The tool's whole pass, judged on every bar, and the third attempt at bar
# 1: escan stitch, then escan reorder with the order inside blocks
router-escan-inner: router-start
	$(ROUTER_STAGE) $(ROUTER_STAMPS)/escan_inner.sha $(ROUTER_RESULTS)/escan_inner/6_final.odb \
	  -- $(ROUTER_STAMPS)/start.sha $(ROUTER_FLOW_INPUTS) $(ROUTER_TOOL_INPUTS) \
	  -- env STITCH_MODE=escan ESCAN_REORDER=1 ESCAN_INNER_ORDER=on \
	  flow/variant.sh $(ROUTER_CONFIG) $(ROUTER_WORK) escan_inner base stitch

router-judge-escan-inner: router-escan-inner
	flow/judge.sh escan_inner $(ROUTER_REPORTS)/escan_inner/escan_reorder/reorder.scandef \
	  build/judge/router-escan_inner

router-signoff-escan-inner: router-escan-inner
	flow/signoff_variant.sh build/signoff/router-escan_inner escan_inner build/router $(ROUTER_RELEASE_CHECKS)

# The tool's whole pass with each clock gate cloned by region, as in the
# wire budget's second attempt at bar 1
ROUTER_CLONE_SPEC := $(ROUTER_WORK)/chains_clone.tcl

router-escan-clone: router-start
	mkdir -p $(ROUTER_WORK)
	{ cat blocks/router/constraints/chains.tcl; echo "clone_gates 150 16"; } > $(ROUTER_CLONE_SPEC)
	$(ROUTER_STAGE) $(ROUTER_STAMPS)/escan_clone.sha $(ROUTER_RESULTS)/escan_clone/6_final.odb \
	  -- $(ROUTER_STAMPS)/start.sha $(ROUTER_CLONE_SPEC) $(ROUTER_FLOW_INPUTS) $(ROUTER_TOOL_INPUTS) \
	  -- env STITCH_MODE=escan ESCAN_REORDER=1 ESCAN_INNER_ORDER=off SCAN_SPEC=$(ROUTER_CLONE_SPEC) \
	  flow/variant.sh $(ROUTER_CONFIG) $(ROUTER_WORK) escan_clone base stitch

router-judge-escan-clone: router-escan-clone
	flow/judge.sh escan_clone $(ROUTER_REPORTS)/escan_clone/escan_reorder/reorder.scandef \
	  build/judge/router-escan_clone

router-signoff-escan-clone: router-escan-clone
	$(call ROUTER_SIGNOFF,escan_clone)

# The tool's whole pass with the interleaved gating order, for information
# only: it is outside the gating rule and never counts for bar 1
ROUTER_INTERLEAVE_SPEC := $(ROUTER_WORK)/chains_interleave.tcl

router-escan-interleave: router-start
	mkdir -p $(ROUTER_WORK)
	{ cat blocks/router/constraints/chains.tcl; echo "gating_order interleaved"; } > $(ROUTER_INTERLEAVE_SPEC)
	$(ROUTER_STAGE) $(ROUTER_STAMPS)/escan_interleave.sha $(ROUTER_RESULTS)/escan_interleave/6_final.odb \
	  -- $(ROUTER_STAMPS)/start.sha $(ROUTER_INTERLEAVE_SPEC) $(ROUTER_FLOW_INPUTS) $(ROUTER_TOOL_INPUTS) \
	  -- env STITCH_MODE=escan ESCAN_REORDER=1 ESCAN_INNER_ORDER=on SCAN_SPEC=$(ROUTER_INTERLEAVE_SPEC) \
	  flow/variant.sh $(ROUTER_CONFIG) $(ROUTER_WORK) escan_interleave base stitch

router-judge-escan-interleave: router-escan-interleave
	flow/judge.sh escan_interleave $(ROUTER_REPORTS)/escan_interleave/escan_reorder/reorder.scandef \
	  build/judge/router-escan_interleave

router-signoff-escan-interleave: router-escan-interleave
	$(call ROUTER_SIGNOFF,escan_interleave)

# The interleaved order's outcome. Its flow may stop, as global routing did
# when its hold cells crowded the rows, and that stop is its result, kept
# with the flow's error lines in build/judge/router-escan_interleave.outcome.
ROUTER_INTERLEAVE_OUTCOME := build/judge/router-escan_interleave.outcome

router-interleave-outcome: router-start
	mkdir -p build/judge
	if $(MAKE) router-judge-escan-interleave router-signoff-escan-interleave; then \
	  echo "ROUTED: judged and signed off" > $(ROUTER_INTERLEAVE_OUTCOME); \
	else \
	  { echo "STOPPED: the flow, judge or sign-off of escan_interleave failed"; \
	    grep -h "^\[ERROR\|^Error" $(ROUTER_WORK)/logs/ihp-sg13g2/router/escan_interleave/*.log \
	      || echo "no error line in the flow's logs"; } > $(ROUTER_INTERLEAVE_OUTCOME); \
	fi
	cat $(ROUTER_INTERLEAVE_OUTCOME)

# Sign-off of the baseline in a fresh process, then slack totals and shift
# hold classes from sign-off's own views. A FAIL verdict is a result, kept
# in the folder's verdict.txt, and the target fails only when sign-off
# gives no verdict.
router-signoff-baseline: router-baseline
	flow/signoff_variant.sh build/signoff/router-baseline stock build/router $(ROUTER_RELEASE_CHECKS)

# Sign-off of the tool's run, as for the baseline
router-signoff-escan: router-escan
	$(call ROUTER_SIGNOFF,escan)

# Scan checks on the routed databases: escan check, the shift testbench and
# the routed scan wirelength. The stock chains get a SCANDEF written from
# the stitch step's chain report.
ROUTER_REPORTS := $(ROUTER_WORK)/reports/ihp-sg13g2/router

router-judge-baseline: router-baseline
	mkdir -p build/judge
	$(PYTHON_EXE) scripts/stock_scandef.py --report $(ROUTER_REPORTS)/stock/scan_chains.rpt \
	  --design mesh_router --max-length 531 --out build/judge/stock.scandef
	flow/judge.sh stock build/judge/stock.scandef build/judge/router-stock

router-judge-reverse: router-reverse
	mkdir -p build/judge
	$(PYTHON_EXE) scripts/stock_scandef.py --report $(ROUTER_REPORTS)/stock_reverse/scan_chains.rpt \
	  --design mesh_router --max-length 531 --out build/judge/stock_reverse.scandef
	flow/judge.sh stock_reverse build/judge/stock_reverse.scandef build/judge/router-stock_reverse

router-judge-escan: router-escan
	flow/judge.sh escan $(ROUTER_REPORTS)/escan/escan_stitch/stitch.scandef build/judge/router-escan

router-judge-escan-reorder: router-escan-reorder
	flow/judge.sh escan_reorder $(ROUTER_REPORTS)/escan_reorder/escan_reorder/reorder.scandef \
	  build/judge/router-escan_reorder

router-signoff-escan-reorder: router-escan-reorder
	$(call ROUTER_SIGNOFF,escan_reorder)

# Sign-off of the reruns, each in a fresh process: the seeds give the noise
# band, the reversed chains are reported beside it
router-signoff-seed2: router-seed2
	$(call ROUTER_SIGNOFF,stock_seed2)

router-signoff-seed3: router-seed3
	$(call ROUTER_SIGNOFF,stock_seed3)

router-signoff-reverse: router-reverse
	$(call ROUTER_SIGNOFF,stock_reverse)

# Noise band: the largest spread of each figure over the baseline and its
# two seeds, with the reversed chains beside it for information
router-band: router-signoff-baseline router-signoff-seed2 router-signoff-seed3
	tclsh flow/noise_band.tcl build/signoff/router-baseline build/signoff/router-stock_seed2 \
	  build/signoff/router-stock_seed3 > build/signoff/router-band.txt
	cat build/signoff/router-band.txt

# The band with the reversed stock chains beside it, for information. Apart
# from the band, since the reversed run stopped at global route in the 7.5 ns
# ni_clk release run and the band then had no target of its own.
router-band-reverse: router-signoff-baseline router-signoff-seed2 router-signoff-seed3 router-signoff-reverse
	tclsh flow/noise_band.tcl build/signoff/router-baseline build/signoff/router-stock_seed2 \
	  build/signoff/router-stock_seed3 -- build/signoff/router-stock_reverse \
	  > build/signoff/router-band-reverse.txt
	cat build/signoff/router-band-reverse.txt

# Bar 4 table of the tool's whole pass against the baseline and its seeds
router-bar4: router-signoff-baseline router-signoff-seed2 router-signoff-seed3 router-signoff-escan-inner
	$(PYTHON_EXE) scripts/bar4_table.py --baseline build/signoff/router-baseline \
	  --band build/signoff/router-stock_seed2 build/signoff/router-stock_seed3 \
	  --run build/signoff/router-escan_inner --out build/signoff/router-bar4.rst

# Reduced block through the same scripts, for CI
router-reduced:
	$(ROUTER_STAGE) $(ROUTER_REDUCED_WORK)/stamps/start.sha \
	  $(ROUTER_REDUCED_RESULTS)/base/3_3_place_gp.odb \
	  -- $(ROUTER_START_INPUTS) blocks/router/flow/reduced.mk \
	  -- flow/start.sh $(ROUTER_REDUCED_CONFIG) $(ROUTER_REDUCED_WORK)
	$(ROUTER_STAGE) $(ROUTER_REDUCED_WORK)/stamps/escan.sha \
	  $(ROUTER_REDUCED_RESULTS)/escan/6_final.odb \
	  -- $(ROUTER_REDUCED_WORK)/stamps/start.sha blocks/router/flow/reduced.mk \
	  blocks/router/constraints/chains_reduced.tcl $(ROUTER_FLOW_INPUTS) $(ROUTER_TOOL_INPUTS) \
	  -- env STITCH_MODE=escan ESCAN_REORDER=$(ESCAN_REORDER_REDUCED) \
	  flow/variant.sh $(ROUTER_REDUCED_CONFIG) $(ROUTER_REDUCED_WORK) escan base stitch

# Wire budget on the frozen start, with the stock chains of the baseline
router-wire-budget: router-baseline
	openroad -no_init -no_splash -exit scripts/wire_budget.tcl

# Clock study: the committed periods (clk 9.7 ns, ni_clk 6.5 ns) are the
# baseline itself, and the candidates beside them differ in one clock each.
# They come from the 7.5 ns ni_clk release run (runs/router/rebuild.rst,
# section "The 7.5 ns ni_clk release run"). There the baseline missed clk
# setup by 0.021 ns at 9.5 ns (+0.115 ns in the 9.5 ns release run,
# -0.114 ns in the 7.0 ns ni_clk candidate), so clk goes to 9.7 ns, about
# 0.2 ns over the limit that the three runs bracket, and to 9.9 ns in case
# the larger hold margin costs setup. ni_clk kept 0.824 ns at 8.0 ns,
# 0.585 ns (7.8%) at 7.5 ns and 0.516 ns (7.4%) at 7.0 ns: repair took up
# most of each step, so its limit lies below 6.5 ns by the last two runs'
# trend, and ni_clk goes to 6.5 ns and 6.2 ns. (This comment first gave
# 0.670 ns at 7.0 ns, the worst path of sign-off's ni_clk path group, which
# leaves out paths into ni_clk registers from clk; the 0.516 ns is
# scripts/clock_slack.tcl's worst by capture clock.) Each candidate is a
# complete flow from synthesis.
# Earlier candidates stay as targets of their own
# (router-period-outcome-9.5_7.0, router-period-outcome-9.0_8.0,
# router-period-escan-9.5_8.0 and so on).
ROUTER_PERIOD_STUDY := router-period-outcome-9.7_6.2 router-period-outcome-9.9_6.5

# Every full-size result of the router. Under make -j the judged runs and
# the clock study come first, then the seeds, then the runs for information.
router-all: router-baseline router-escan-inner $(ROUTER_PERIOD_STUDY) router-reruns \
  router-signoff-escan-inner router-judge-escan-inner router-band router-bar4 router-judge-baseline \
  router-judge-reverse router-band-reverse router-signoff-escan-reorder router-judge-escan-reorder \
  router-signoff-escan-clone router-judge-escan-clone router-interleave-outcome \
  router-wire-budget router-reduced
