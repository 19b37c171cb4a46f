# Rorqual-AGG build

SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
export FLOW_HOME

RTL := rtl/agg_pkg.sv $(filter-out rtl/agg_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_DIR := build/sim
SIM_THREADS ?= 4
TEST ?= workload

SLICE_PLACED := build/agg_slice/results/asap7/agg_slice/base/3_place.odb
TOP_NETLIST := build/rorqual_agg/results/asap7/rorqual_agg/base/1_2_yosys.v
SLICE_MAX_LAYER = $(shell awk '$$2 == "MAX_ROUTING_LAYER" {print $$4}' flow/agg_slice/floorplan.mk)

.PHONY: help ci test function bench sim slice-unit perf hash trunk-bound model-case check-floorplan check-floorplan-top slice-early top-early \
  signoff

help:
	@echo "make ci               the landing checks (the README's test command)"
	@echo "make function         sign-off design, bench, mutants and coverage at both levels"
	@echo "make sim TEST=name    one testbench run in Verilator, for debugging"
	@echo "make perf             the performance model's tables"
	@echo "make hash             the hash spread and dependence check"
	@echo "make trunk-bound      delay of a repeated clock trunk per 100 um at SS"
	@echo "make slice-place      slice flow through detailed placement"
	@echo "make top-place        top-level flow through detailed placement"
	@echo "make check-floorplan  floorplan and scan targets on the placed slice (-top: on the placed top)"
	@echo "make signoff          both levels to GDS, then sign-off and the own checks"

# Landing checks
ci test:
	bash scripts/ci.sh

# Sign-off of the function at both levels
function:
	signoff run signoff/agg_slice.toml --only lock,design,bench,mutants,coverage --out build/signoff/function_agg_slice
	signoff run signoff/rorqual_agg.toml --only lock,design,bench,mutants,coverage --out build/signoff/function_rorqual_agg

bench:
	signoff run signoff/rorqual_agg.toml --only lock,design,bench --out build/signoff/bench_rorqual_agg

# One testbench run with the local cell models
$(SIM_DIR)/Vrorqual_agg_tb: $(RTL) tb/rorqual_agg_tb.sv tb/sim_models.sv
	mkdir -p $(SIM_DIR)
	verilator --binary --timing -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module rorqual_agg_tb \
	  --Mdir $(SIM_DIR) $(RTL) tb/sim_models.sv tb/rorqual_agg_tb.sv > $(SIM_DIR)/build.log

sim: $(SIM_DIR)/Vrorqual_agg_tb
	$(SIM_DIR)/Vrorqual_agg_tb +test=$(TEST) $(if $(SEED),+seed=$(SEED)) +period_ns=1

# Slice unit testbench, with the local cell models
SLICE_RTL_FILES := rtl/agg_pkg.sv rtl/agg_sram.sv rtl/agg_clock_gate.sv rtl/agg_round_robin.sv \
  rtl/agg_slice_fifo.sv rtl/agg_bank.sv rtl/agg_retry_queue.sv rtl/agg_drain.sv rtl/agg_slice.sv

slice-unit:
	mkdir -p build/slice_unit
	verilator --binary --timing --assert -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module agg_slice_tb --Mdir build/slice_unit $(SLICE_RTL_FILES) tb/sim_models.sv tb/agg_slice_tb.sv \
	  > build/slice_unit/build.log
	build/slice_unit/Vagg_slice_tb | tee build/slice_unit/run.log
	grep -q "^agg_slice_tb: PASS" build/slice_unit/run.log && ! grep -q "agg_slice_tb: FAIL" build/slice_unit/run.log

# Models
perf:
	$(PYTHON) model/agg_perf.py --table --jobs 3

hash:
	$(PYTHON) model/check_hash.py --weak

# Delay of a repeated clock trunk per 100 um at SS, for the top's clock budget
trunk-bound:
	$(PYTHON) scripts/trunk_bound.py --work build/trunk_bound | tee runs/trunk_bound.txt

model-case:
	$(PYTHON) model/agg_model.py --case tests/cases/model_case --seed 7
	$(PYTHON) model/agg_model.py --check tests/cases/model_case

# Floorplan and scan targets on the placed slice, then on a spoiled copy
# A miss that signoff/pending lists is reported as open. The spoiled copy is
# read without that list, so every miss fails there.
TOP_PLACED := build/rorqual_agg/results/asap7/rorqual_agg/base/3_place.odb
TOP_MAX_LAYER = $(shell awk '$$2 == "MAX_ROUTING_LAYER" {print $$4}' flow/rorqual_agg/config.mk)

check-floorplan: slice-place
	CHECK_ODB=$(SLICE_PLACED) CHECK_LEVEL=slice CHECK_MAX_LAYER=M5 MAX_ROUTING_LAYER=$(SLICE_MAX_LAYER) \
	  openroad -exit -no_splash scripts/check_floorplan.tcl
	@echo "check-floorplan: the same checks on a spoiled copy must fail"
	! CHECK_SPOIL=1 CHECK_PENDING=/dev/null CHECK_ODB=$(SLICE_PLACED) CHECK_LEVEL=slice CHECK_MAX_LAYER=M5 \
	  MAX_ROUTING_LAYER=$(SLICE_MAX_LAYER) openroad -exit -no_splash scripts/check_floorplan.tcl

# The same on the placed top
check-floorplan-top: top-place
	CHECK_ODB=$(TOP_PLACED) CHECK_LEVEL=top CHECK_MAX_LAYER=M7 MAX_ROUTING_LAYER=$(TOP_MAX_LAYER) \
	  openroad -exit -no_splash scripts/check_floorplan.tcl
	@echo "check-floorplan-top: the same checks on a spoiled copy must fail"
	! CHECK_SPOIL=1 CHECK_PENDING=/dev/null CHECK_ODB=$(TOP_PLACED) CHECK_LEVEL=top CHECK_MAX_LAYER=M7 \
	  MAX_ROUTING_LAYER=$(TOP_MAX_LAYER) openroad -exit -no_splash scripts/check_floorplan.tcl

# Constraints and taps before routing
slice-early: slice-place
	signoff run signoff/agg_slice.toml --early $(SLICE_PLACED) --out build/signoff/early_agg_slice

top-early: top-synth slice-abstract
	signoff run signoff/rorqual_agg.toml --early $(TOP_NETLIST) --out build/signoff/early_rorqual_agg

# Full pass: both levels to GDS, then the sign-off command at each level and
# the own checks, every one run even when one before it fails
# The sign-off runs use two cores: with more, the command compiled the top's
# bench for bench, coverage and gatesim at once, about 15 GB each, and the
# compiler was killed for want of memory on a 47 GB machine (slice-route-6).
SIGNOFF_CORES ?= 2
signoff:
	$(MAKE) slice-abstract SLICE_ABSTRACT_STAGE=6_final
	$(MAKE) top-final
	@status=0; \
	signoff run -j $(SIGNOFF_CORES) signoff/agg_slice.toml --out build/signoff/agg_slice || status=1; \
	signoff run -j $(SIGNOFF_CORES) signoff/rorqual_agg.toml --out build/signoff/rorqual_agg || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) check-floorplan || status=1; \
	$(MAKE) check-floorplan-top || status=1; \
	exit $$status

include flow/agg_slice.mk
include flow/rorqual_agg.mk
include scripts/checks.mk
