# Router bench at both sizes

ROUTER_RTL := $(addprefix blocks/router/rtl/,sync_cell.sv reset_sync.sv rr_arbiter.sv async_fifo.sv \
                flit_buffer.sv input_port.sv network_interface.sv mesh_router.sv)
ROUTER_TB_DIR := blocks/router/tb
ROUTER_TB_OUT := build/router_rtl
ROUTER_SRAM_MODELS := $(FLOW_HOME)/platforms/ihp-sg13g2/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
                      $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
ROUTER_BENCH_RUNS := "+seed=1" "+seed=2 +ni_period_ns=3.7" "+seed=3 +ni_period_ns=9.1" "+seed=4 +ni_period_ns=5.3" "+seed=5 +ni_period_ns=6.5"
ROUTER_VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 -j 0 \
                          +define+FUNCTIONAL -I$(ROUTER_TB_DIR)

.PHONY: router-bench router-bench-full router-bench-small router-bench-fifo

router-bench: router-bench-full router-bench-small router-bench-fifo

# Build one bench top and run each seed. A run passes only if it prints no BENCH FAIL and
# its last line, ahead of Verilator's closing report, is BENCH PASS.
define router_bench_rules
$(ROUTER_TB_OUT)/$(1)/V$(2): $(ROUTER_RTL) $(wildcard $(ROUTER_TB_DIR)/*.sv $(ROUTER_TB_DIR)/*.svh)
	@echo "building $(2)"
	@test -n "$(FLOW_HOME)" -a -n "$(PDK_ROOT)" || { echo "FLOW_HOME and PDK_ROOT must be set"; exit 1; }
	@mkdir -p $(ROUTER_TB_OUT)/$(1)
	verilator $(ROUTER_VERILATOR_FLAGS) --top-module $(2) --Mdir $(ROUTER_TB_OUT)/$(1) \
	  $(ROUTER_TB_DIR)/kit_cells.sv $(ROUTER_SRAM_MODELS) $(ROUTER_RTL) \
	  $(ROUTER_TB_DIR)/router_harness.sv $(ROUTER_TB_DIR)/$(2).sv > $(ROUTER_TB_OUT)/$(1)/build.log 2>&1 \
	  || { tail -20 $(ROUTER_TB_OUT)/$(1)/build.log; exit 1; }

router-bench-$(3): $(ROUTER_TB_OUT)/$(1)/V$(2)
	@for run in $(ROUTER_BENCH_RUNS); do \
	  name=$$$$(echo $$$$run | tr -d '+ ' | tr '=' '-'); \
	  echo "running $(2) $$$$run"; \
	  $(ROUTER_TB_OUT)/$(1)/V$(2) $$$$run > $(ROUTER_TB_OUT)/$(1)/$$$$name.log 2>&1; \
	  verdict=$$$$(grep -m1 '^BENCH FAIL' $(ROUTER_TB_OUT)/$(1)/$$$$name.log || \
	            grep -v -e '^- ' -e '^FIGURE ' $(ROUTER_TB_OUT)/$(1)/$$$$name.log | tail -1); \
	  echo "  $$$$verdict"; \
	  test "$$$$verdict" = "BENCH PASS" || exit 1; \
	done
endef

$(eval $(call router_bench_rules,bench_full,router_tb,full))
$(eval $(call router_bench_rules,bench_small,router_small_tb,small))

# Crossing FIFO alone, at several clock ratios, with writer aborts
ROUTER_FIFO_RUNS := "+seed=1" "+seed=2 +write_period_ns=2.5 +read_period_ns=12" \
                    "+seed=3 +write_period_ns=12 +read_period_ns=2.5" "+seed=4 +write_period_ns=6.5 +read_period_ns=9.7"

$(ROUTER_TB_OUT)/bench_fifo/Vfifo_tb: blocks/router/rtl/sync_cell.sv blocks/router/rtl/async_fifo.sv \
  $(ROUTER_TB_DIR)/kit_cells.sv $(ROUTER_TB_DIR)/fifo_tb.sv
	@echo "building fifo_tb"
	@mkdir -p $(ROUTER_TB_OUT)/bench_fifo
	verilator $(ROUTER_VERILATOR_FLAGS) --top-module fifo_tb --Mdir $(ROUTER_TB_OUT)/bench_fifo $^ \
	  > $(ROUTER_TB_OUT)/bench_fifo/build.log 2>&1 || { tail -20 $(ROUTER_TB_OUT)/bench_fifo/build.log; exit 1; }

router-bench-fifo: $(ROUTER_TB_OUT)/bench_fifo/Vfifo_tb
	@for run in $(ROUTER_FIFO_RUNS); do \
	  name=$$(echo $$run | tr -d '+ ' | tr '=' '-'); \
	  echo "running fifo_tb $$run"; \
	  $(ROUTER_TB_OUT)/bench_fifo/Vfifo_tb $$run > $(ROUTER_TB_OUT)/bench_fifo/$$name.log 2>&1; \
	  verdict=$$(grep -m1 '^BENCH FAIL' $(ROUTER_TB_OUT)/bench_fifo/$$name.log || \
	            grep -v -e '^- ' $(ROUTER_TB_OUT)/bench_fifo/$$name.log | tail -1); \
	  echo "  $$verdict"; \
	  test "$$verdict" = "BENCH PASS" || exit 1; \
	done
