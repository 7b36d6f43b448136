CHECKS := $(BUILD)/checks
CHECKS_RTL := rtl/mau_pkg.sv $(filter-out rtl/mau_pkg.sv,$(sort $(wildcard rtl/*.sv)))
CHECKS_ICG_MODEL := tb/cells/ICGx1_ASAP7_75t_R.v

# kit behavioural models, used where they lie
KIT_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
KIT_MODELS := $(addprefix $(KIT_MODEL_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)

NETLIST ?=
TILE_NETLIST ?=
LEVEL ?= tile

XCHECK = $(PYTHON) checks/xcheck.py --tb checks/xcheck_tb.sv
XCHECK_RTL_ARGS = --elaborate checks/xcheck_elaborate.tcl --cells $(CHECKS_ICG_MODEL) --rtl
SCAN_SIM = $(PYTHON) checks/scan_sim.py --odb-script checks/odb_to_verilog.tcl --cells $(KIT_MODELS)

.PHONY: xcheck xcheck-case scan-sim scan-sim-case scan-sim-block scan-sim-block-case checks-cases

# four-state reset check, on the rtl or on NETLIST
xcheck:
	$(if $(NETLIST),$(XCHECK) --cells $(KIT_MODELS) --netlist $(NETLIST) --out $(CHECKS)/xcheck_netlist,\
	  $(XCHECK) $(XCHECK_RTL_ARGS) $(CHECKS_RTL) --out $(CHECKS)/xcheck)

# scan shift through every chain of NETLIST
scan-sim:
	@[[ -n "$(NETLIST)" ]] || { echo "SCAN-SIM FAIL: give NETLIST=<netlist or odb>"; exit 1; }
	$(SCAN_SIM) --level $(LEVEL) --netlist $(NETLIST) --out $(CHECKS)/scan_$(LEVEL)

# scan shift through all 72 chains of the top NETLIST, with TILE_NETLIST in every stage
scan-sim-block:
	@[[ -n "$(NETLIST)" && -n "$(TILE_NETLIST)" ]] || \
	  { echo "SCAN-SIM FAIL: give NETLIST=<top netlist or odb> and TILE_NETLIST=<tile netlist or odb>"; exit 1; }
	$(SCAN_SIM) --level block --netlist $(NETLIST) --tile-netlist $(TILE_NETLIST) --out $(CHECKS)/scan_block

# each check on its failing case; a target passes when its check fails as expected
checks-cases: xcheck-case scan-sim-case scan-sim-block-case

XCHECK_CASE := $(CHECKS)/xcheck_case
XCHECK_CASE_PATCH := tests/cases/xcheck_no_valid_reset.patch

xcheck-case:
	@rm -rf $(XCHECK_CASE) && mkdir -p $(XCHECK_CASE)/rtl
	@cp $(CHECKS_RTL) $(XCHECK_CASE)/rtl/
	@patch -s -p1 -d $(XCHECK_CASE) < $(XCHECK_CASE_PATCH) || { echo "CASE FAIL: $(XCHECK_CASE_PATCH) does not apply"; exit 1; }
	@if $(XCHECK) $(XCHECK_RTL_ARGS) $(addprefix $(XCHECK_CASE)/,$(CHECKS_RTL)) --out $(XCHECK_CASE)/run \
	    > $(XCHECK_CASE)/xcheck.out 2>&1; then \
	  tail -n 8 $(XCHECK_CASE)/xcheck.out; echo "CASE FAIL: xcheck passes with $(XCHECK_CASE_PATCH)"; exit 1; \
	fi
	@grep -qE '^XCHECK FAIL: [1-9][0-9]* unknown' $(XCHECK_CASE)/xcheck.out || \
	  { tail -n 8 $(XCHECK_CASE)/xcheck.out; echo "CASE FAIL: xcheck failed, but not on an unknown output"; exit 1; }
	@head -n 12 $(XCHECK_CASE)/xcheck.out; tail -n 1 $(XCHECK_CASE)/xcheck.out
	@echo "CASE PASS: xcheck fails with $(XCHECK_CASE_PATCH)"

# a stitched tile netlist, with one flop's scan input and then its scan enable tied low
SCAN_CASE := $(CHECKS)/scan_case
SCAN_CASE_NETLIST ?= $(if $(NETLIST),$(NETLIST),$(BUILD)/tile/3_place.odb)

scan-sim-case:
	@rm -rf $(SCAN_CASE) && mkdir -p $(SCAN_CASE)
	@if ! $(SCAN_SIM) --level tile --netlist $(SCAN_CASE_NETLIST) --out $(SCAN_CASE)/good > $(SCAN_CASE)/good.out 2>&1; then \
	  tail -n 4 $(SCAN_CASE)/good.out; echo "CASE FAIL: the good netlist $(SCAN_CASE_NETLIST) fails already"; exit 1; \
	fi
	@good=$$(grep -m1 '^netlist: ' $(SCAN_CASE)/good.out | cut -d' ' -f2); \
	for tie in SI SE; do \
	  $(PYTHON) tests/cases/scan_break_chain.py $$good $(SCAN_CASE)/broken_$$tie.v --tie $$tie || \
	    { echo "CASE FAIL: no broken netlist"; exit 1; }; \
	  if $(SCAN_SIM) --level tile --netlist $(SCAN_CASE)/broken_$$tie.v --out $(SCAN_CASE)/$$tie > $(SCAN_CASE)/$$tie.out 2>&1; then \
	    echo "CASE FAIL: scan-sim passes with $$tie tied low"; exit 1; \
	  fi; \
	  grep -qE '^SCAN-SIM FAIL: (chain [0-9]+ breaks|[0-9]+ of [0-9]+ chains)' $(SCAN_CASE)/$$tie.out || \
	    { tail -n 4 $(SCAN_CASE)/$$tie.out; echo "CASE FAIL: scan-sim failed, but not on a chain"; exit 1; }; \
	  grep -E '^chain [0-9]+: [0-9]+ wrong' $(SCAN_CASE)/$$tie.out || true; \
	  tail -n 1 $(SCAN_CASE)/$$tie.out; \
	done
	@echo "CASE PASS: scan-sim fails on a broken chain"

# the block on a stitched tile netlist, with one flop's scan input and then its scan enable tied low
# every stage holds that flop, so the tied scan enable must break eight of the 72 chains
SCAN_BLOCK_CASE := $(CHECKS)/scan_block_case
SCAN_BLOCK_CASE_TILE ?= $(if $(TILE_NETLIST),$(TILE_NETLIST),$(BUILD)/tile/3_place.odb)
SCAN_BLOCK_CASE_TOP ?= $(if $(TILE_NETLIST),$(NETLIST),$(BUILD)/top/3_place.odb)

scan-sim-block-case:
	@rm -rf $(SCAN_BLOCK_CASE) && mkdir -p $(SCAN_BLOCK_CASE)
	@if ! $(SCAN_SIM) --level tile --netlist $(SCAN_BLOCK_CASE_TILE) --out $(SCAN_BLOCK_CASE)/tile \
	    > $(SCAN_BLOCK_CASE)/tile.out 2>&1; then \
	  tail -n 4 $(SCAN_BLOCK_CASE)/tile.out; echo "CASE FAIL: the good tile netlist $(SCAN_BLOCK_CASE_TILE) fails already"; exit 1; \
	fi
	@good=$$(grep -m1 '^netlist: ' $(SCAN_BLOCK_CASE)/tile.out | cut -d' ' -f2); \
	for tie in SI SE; do \
	  case $$tie in \
	    SI) expected='^SCAN-SIM FAIL: mau_tile: chain [0-9]+ breaks' ;; \
	    SE) expected='^SCAN-SIM FAIL: 8 of 72 chains' ;; \
	  esac; \
	  $(PYTHON) tests/cases/scan_break_chain.py $$good $(SCAN_BLOCK_CASE)/broken_$$tie.v --tie $$tie || \
	    { echo "CASE FAIL: no broken netlist"; exit 1; }; \
	  if $(SCAN_SIM) --level block --netlist $(SCAN_BLOCK_CASE_TOP) --tile-netlist $(SCAN_BLOCK_CASE)/broken_$$tie.v \
	      --out $(SCAN_BLOCK_CASE)/$$tie > $(SCAN_BLOCK_CASE)/$$tie.out 2>&1; then \
	    echo "CASE FAIL: scan-sim passes the block with $$tie tied low in the tile"; exit 1; \
	  fi; \
	  grep -qE "$$expected" $(SCAN_BLOCK_CASE)/$$tie.out || \
	    { tail -n 4 $(SCAN_BLOCK_CASE)/$$tie.out; echo "CASE FAIL: scan-sim failed the block, but not as expected with $$tie tied low"; exit 1; }; \
	  grep -E '^chain [0-9]+: [0-9]+ wrong' $(SCAN_BLOCK_CASE)/$$tie.out || true; \
	  tail -n 1 $(SCAN_BLOCK_CASE)/$$tie.out; \
	done
	@echo "CASE PASS: scan-sim fails the block on a broken tile chain"
