# Simulator recipes for the project's own checks

SIM ?= poppy
SIM_FLAGS ?= --timescale 1ps/1ps
SIM_MODELS := sim/fakeregfile_64x64.sv sim/ICGx1_ASAP7_75t_R.v sim/AO22x1_ASAP7_75t_R.v sim/INVx1_ASAP7_75t_R.v
RTL_PACKAGE := rtl/wbf_pkg.sv
RTL_MODULES = $(filter-out $(RTL_PACKAGE),$(wildcard rtl/*.sv))

# Four-state reset check on the RTL
.PHONY: reset-check
reset-check:
	@echo "reset-check: four-state simulation of the top through reset"
	$(SIM) sim $(SIM_FLAGS) $(RTL_PACKAGE) $(RTL_MODULES) $(SIM_MODELS) tests/reset/wbf_reset_tb.sv --top wbf_reset_tb

# The same check on a copy whose credit counter loses one reset term; it must fail
.PHONY: reset-check-fault
reset-check-fault:
	@echo "reset-check-fault: the reset check must fail on a counter without reset"
	rm -rf build/reset/fault
	mkdir -p build/reset/fault
	cp rtl/*.sv build/reset/fault/
	sed -i "/last_due <= '0;/d" build/reset/fault/wbf_ctrl_credit.sv
	! grep -q "last_due <= '0;" build/reset/fault/wbf_ctrl_credit.sv
	if $(SIM) sim $(SIM_FLAGS) build/reset/fault/wbf_pkg.sv $$(ls build/reset/fault/*.sv | grep -v wbf_pkg) $(SIM_MODELS) tests/reset/wbf_reset_tb.sv --top wbf_reset_tb > build/reset/fault.log 2>&1; then \
	  echo "reset-check-fault: the check passed on the faulty copy"; exit 1; \
	else \
	  grep -q "control output unknown" build/reset/fault.log || { echo "reset-check-fault: the run failed for another reason"; tail -5 build/reset/fault.log; exit 1; }; \
	  grep -m 2 FAIL build/reset/fault.log; echo "reset-check-fault: the check failed as it must"; \
	fi

# Scan shift simulation of a routed netlist: run folder, list of cell models
SCAN_SIM_THREADS ?= 2
SCAN_CELL_MODELS := tests/scan/wbf_scan_flop.sv tests/scan/wbf_plain_flop.sv tests/scan/wbf_reset_flop.sv tests/scan/wbf_gate_cell.sv

define scan_sim
$(SIM) sim $(SIM_FLAGS) --threads $(SCAN_SIM_THREADS) -I $(1) $(SCAN_CELL_MODELS) -f $(2) -f $(1)/netlists.f \
  $(1)/wbf_scan_dut.sv tests/scan/wbf_scan_tb.sv --top wbf_scan_tb
endef

# The bank_latency run, once a listed miss of the design, must pass
BENCH_LOGS ?= build/tb

.PHONY: bench-known-misses
bench-known-misses:
	@echo "bench-known-misses: run bank_latency, which must pass"
	@mkdir -p $(BENCH_LOGS)
	@if ! $(SIM) sim $(SIM_FLAGS) -f tb/wbf_tb.f --top wbf_tb +test=bank_latency > $(BENCH_LOGS)/bank_latency.log 2>&1; then \
	  grep -m 5 "^ERROR" $(BENCH_LOGS)/bank_latency.log; tail -3 $(BENCH_LOGS)/bank_latency.log; \
	  echo "bench-known-misses: bank_latency failed"; exit 1; \
	fi
	@tail -1 $(BENCH_LOGS)/bank_latency.log | grep -qx "BENCH PASS" \
	  || { tail -5 $(BENCH_LOGS)/bank_latency.log; echo "bench-known-misses: bank_latency did not end with BENCH PASS"; exit 1; }
	@grep "^bounds:" $(BENCH_LOGS)/bank_latency.log
	@echo "bench-known-misses: bank_latency passes"

# Slice clock gates: the disable run with the testbench's probes into each
# slice's gated clock, which the sign-off's own bench runs leave out; its
# twin holds slice 1's gate open and must fail
.PHONY: bench-gate-check bench-gate-check-fault
bench-gate-check:
	@echo "bench-gate-check: disable run with the clock gate probes"
	@mkdir -p $(BENCH_LOGS)
	@if ! $(SIM) sim $(SIM_FLAGS) -D WBF_TB_PROBES -f tb/wbf_tb.f --top wbf_tb +test=disable > $(BENCH_LOGS)/gate_check.log 2>&1; then \
	  grep -m 5 "^ERROR" $(BENCH_LOGS)/gate_check.log; echo "bench-gate-check: FAIL"; exit 1; \
	fi
	@grep -q "clock gate check off" $(BENCH_LOGS)/gate_check.log && { echo "bench-gate-check: the probes were off"; exit 1; } || true
	@tail -1 $(BENCH_LOGS)/gate_check.log | grep -qx "BENCH PASS" || { echo "bench-gate-check: no BENCH PASS"; exit 1; }
	@echo "bench-gate-check: every slice's gated clock stops and restarts as specified"

bench-gate-check-fault:
	@echo "bench-gate-check-fault: slice 1's gate held open must fail the check"
	@mkdir -p $(BENCH_LOGS)
	@if $(SIM) sim $(SIM_FLAGS) -D WBF_TB_PROBES -f tb/wbf_tb.f --top wbf_tb +test=disable +inject=gate_on > $(BENCH_LOGS)/gate_check_fault.log 2>&1; then \
	  echo "bench-gate-check-fault: FAIL, the open gate passed"; exit 1; \
	fi
	@grep -m 2 "^ERROR" $(BENCH_LOGS)/gate_check_fault.log
	@echo "bench-gate-check-fault: the check failed as it must"
