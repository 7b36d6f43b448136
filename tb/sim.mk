SIM_DIR := build/sim
SIM_JOBS ?= 2
SIM_OPT ?= -O2
TEST ?=
SEED ?=

SIM_RTL := rtl/mau_pkg.sv $(filter-out rtl/mau_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_CELLS := $(sort $(wildcard tb/cells/*.v))
SIM_TB := tb/mau_tb_pkg.sv tb/mau_top_tb.sv
SIM_PERIOD := +period_ns=0.943

# the runs are the bench's plusargs entries in the design description, spaces removed
SIM_RUNS := $(shell python3 -c 'import json; print(" ".join(entry.replace(" ", "").lstrip("+") \
  for entry in json.load(open("designs/mau_top.json"))["bench"]["plusargs"]))')

# a test outside the list, such as virus, runs alone at the default seed
SIM_SELECTED := $(if $(TEST),$(or $(filter test=$(TEST) test=$(TEST)+%,$(SIM_RUNS)),test=$(TEST)),$(SIM_RUNS))

VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style $(SIM_OPT) \
  --top-module mau_top_tb -j $(SIM_JOBS) --build-jobs $(SIM_JOBS)

define sim_build
	@mkdir -p $(1)
	verilator $(VERILATOR_FLAGS) $(3) --Mdir $(1)/obj -o $(abspath $(1))/mau_top_tb $(2) $(SIM_CELLS) $(SIM_TB) \
	  > $(1)/build.log 2>&1 || (tail -40 $(1)/build.log; false)
endef

# each run: a log, and a line with its verdict and wall time
define sim_runs
	@fail=0; for run in $(SIM_SELECTED); do \
	  args="+$$(echo $$run $(if $(SEED),| sed 's/+seed=[0-9]*//')| sed 's/+/ +/g')$(if $(SEED), +seed=$(SEED))"; \
	  log=$(1)/$$(echo $$run | tr '+=' '_-').log; \
	  start=$$(date +%s%N); \
	  timeout 300 $(1)/mau_top_tb $$args $(SIM_PERIOD) > $$log 2>&1 || true; \
	  end=$$(date +%s%N); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1 || true); \
	  printf '%-28s %6d ms  %s\n' "$$run" "$$(( (end - start) / 1000000 ))" "$${verdict:-no verdict}"; \
	  if grep -q '^BENCH FAIL' $$log || ! grep -q '^BENCH PASS' $$log; then fail=1; fi; \
	done; exit $$fail
endef

.PHONY: sim sim-build sim-tables sim-runs

$(SIM_DIR)/rtl/mau_top_tb: $(SIM_RTL) $(SIM_CELLS) $(SIM_TB)
	$(call sim_build,$(SIM_DIR)/rtl,$(SIM_RTL))

sim-build: $(SIM_DIR)/rtl/mau_top_tb

sim: $(SIM_DIR)/rtl/mau_top_tb
	$(call sim_runs,$(SIM_DIR)/rtl)

# the whole bench at each accepted table count, on a copy of the package
SIM_TABLES ?= 3 4 5

$(SIM_DIR)/tables%/mau_pkg.sv: rtl/mau_pkg.sv
	@mkdir -p $(@D)
	sed -E 's/(parameter +int +TABLES *= *)[0-9]+/\1$*/' $< > $@
	@grep -qE 'TABLES *= *$*;' $@ || (echo "TABLES not set in $@"; false)

$(SIM_DIR)/tables%/mau_top_tb: $(SIM_DIR)/tables%/mau_pkg.sv $(SIM_RTL) $(SIM_CELLS) $(SIM_TB)
	$(call sim_build,$(SIM_DIR)/tables$*,$< $(filter-out rtl/mau_pkg.sv,$(SIM_RTL)))

sim-tables: $(foreach tables,$(SIM_TABLES),$(SIM_DIR)/tables$(tables)/mau_top_tb)
	@fail=0; for tables in $(SIM_TABLES); do \
	  echo "TABLES = $$tables"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sim-runs SIM_RUN_DIR=$(SIM_DIR)/tables$$tables || fail=1; \
	done; exit $$fail

sim-runs:
	$(call sim_runs,$(SIM_RUN_DIR))
