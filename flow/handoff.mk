# hand-off views of the tile and the top

# source databases, by default the power-grid repair ECO's stage
HANDOFF := $(BUILD)/handoff
HANDOFF_STAGE ?= 8_ir
HANDOFF_TILE_DIR ?= $(BUILD)/eco/tile
HANDOFF_TOP_DIR ?= $(BUILD)/eco/top
# A database does not record the commit whose flow wrote it, so both must
# be given for the MANIFEST: c00024c and 3cdfa8c for the closed databases
# (HANDOFF_TILE_DIR=build/tile HANDOFF_TOP_DIR=build/top HANDOFF_STAGE=7_eco).
HANDOFF_TILE_COMMIT ?=
HANDOFF_TOP_COMMIT ?=
HANDOFF_THREADS ?= 2

HANDOFF_TILE := $(HANDOFF)/mau_tile
HANDOFF_TOP := $(HANDOFF)/mau_top
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_STAMPS := $(HANDOFF_WORK)/stamps
HANDOFF_LOGS := $(HANDOFF_WORK)/logs
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift

HANDOFF_OPENROAD = openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_ODB_PYTHON = PYTHONPATH=$(FLOW_COMMON) openroad -python -no_init -no_splash -threads $(HANDOFF_THREADS) -exit

HANDOFF_LIBS_ss = $(LIBS_SS)
HANDOFF_LIBS_tt = $(LIBS_TT)
HANDOFF_LIBS_ff = $(LIBS_FF)
HANDOFF_CORNER_ss := slow
HANDOFF_CORNER_tt := typical
HANDOFF_CORNER_ff := fast

HANDOFF_TILE_SOURCE = $(HANDOFF_TILE_DIR)/$(HANDOFF_STAGE)
HANDOFF_TOP_SOURCE = $(HANDOFF_TOP_DIR)/$(HANDOFF_STAGE)

.PHONY: handoff handoff-commits handoff-tile handoff-top handoff-check handoff-case

$(HANDOFF_TILE) $(HANDOFF_TOP) $(HANDOFF_LOGS) $(HANDOFF_WORK)/mau_tile_reports $(HANDOFF_WORK)/mau_top_reports:
	mkdir -p $@

# database stages
# The source files are read, never made: they are no prerequisites, since the
# closed databases have rules of their own in the back-end makefiles, which
# must not run from here. The stamps carry the folders and the stage, so that
# another source rewrites every view even where its files are older.
handoff_source_stamp = @for file in $(2); do [[ -f $$file ]] || { echo "HANDOFF FAIL: $$file does not exist"; exit 1; }; done; \
  $(PYTHON) $(FLOW_COMMON)/stamp.py $(1) --settings '$(strip $(3))' $(2)

$(HANDOFF_STAMPS)/tile_source.sha: FORCE
	$(call handoff_source_stamp,$@,$(addprefix $(HANDOFF_TILE_SOURCE).,odb spef v gds),$(HANDOFF_TILE_DIR) $(HANDOFF_STAGE))

$(HANDOFF_STAMPS)/top_source.sha: FORCE
	$(call handoff_source_stamp,$@,$(addprefix $(HANDOFF_TOP_SOURCE).,odb spef v gds),$(HANDOFF_TOP_DIR) $(HANDOFF_STAGE))

# timing-model constraints: the functional ones without the driving cells,
# which write_timing_model would count into every arc, and without the case
# analysis, so that the scan ports keep their arcs for shift timing at the
# integrating level, which holds scan_en and test_mode by its own case analysis
$(HANDOFF_WORK)/mau_%_views.sdc: constraints/mau_%_func.sdc
	@mkdir -p $(dir $@)
	grep -v -e '^set_driving_cell' -e '^set_case_analysis' $< > $@.tmp
	! grep -q -e 'set_driving_cell' -e 'set_case_analysis' $@.tmp
	mv $@.tmp $@

# plain copies
$(addprefix $(HANDOFF_TILE)/mau_tile.,gds v spef): $(HANDOFF_TILE)/mau_tile.%: $(HANDOFF_STAMPS)/tile_source.sha | $(HANDOFF_TILE)
	cp $(HANDOFF_TILE_SOURCE).$* $@.tmp
	mv $@.tmp $@

$(addprefix $(HANDOFF_TOP)/mau_top.,gds v spef): $(HANDOFF_TOP)/mau_top.%: $(HANDOFF_STAMPS)/top_source.sha | $(HANDOFF_TOP)
	cp $(HANDOFF_TOP_SOURCE).$* $@.tmp
	mv $@.tmp $@

$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_TILE)/mau_tile_$(mode).sdc): $(HANDOFF_TILE)/%.sdc: constraints/%.sdc | $(HANDOFF_TILE)
	cp $< $@

$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_TOP)/mau_top_$(mode).sdc): $(HANDOFF_TOP)/%.sdc: constraints/%.sdc | $(HANDOFF_TOP)
	cp $< $@

# pins by edge
$(HANDOFF_TILE)/mau_tile_pins.txt: $(HANDOFF_STAMPS)/tile_source.sha flow/handoff/pins.py | $(HANDOFF_TILE) $(HANDOFF_LOGS)
	$(call logged,$(HANDOFF_ODB_PYTHON) flow/handoff/pins.py $(HANDOFF_TILE_SOURCE).odb $@.tmp,$(HANDOFF_LOGS)/mau_tile_pins.log)
	mv $@.tmp $@

$(HANDOFF_TOP)/mau_top_pins.txt: $(HANDOFF_STAMPS)/top_source.sha flow/handoff/pins.py | $(HANDOFF_TOP) $(HANDOFF_LOGS)
	$(call logged,$(HANDOFF_ODB_PYTHON) flow/handoff/pins.py $(HANDOFF_TOP_SOURCE).odb $@.tmp,$(HANDOFF_LOGS)/mau_top_pins.log)
	mv $@.tmp $@

# tile timing views and abstract, one corner a session, by the tile's own script
$(HANDOFF_STAMPS)/tile_views.sha: $(HANDOFF_STAMPS)/tile_source.sha $(HANDOFF_WORK)/mau_tile_views.sdc \
  flow/tile/views.tcl flow/tile/abstract.tcl flow/tile/view_derate.tcl flow/tile/corners.tcl FORCE
	$(call stamp,$(LIBS_SS) $(LIBS_TT) $(LIBS_FF) $(TILE_VIEW_SLEWS))

# write_timing_model leaves the derates out; view_derate.tcl adds them
# (corner, stage, constraints, log, and the views of the macros inside)
handoff_derate = $(call logged,env THREADS=$(HANDOFF_THREADS) $(6) CORNERS=$(HANDOFF_CORNER_$(1)) $(if $(5),MACRO_LIBS="$(5)") \
  IN_DB=$(2).odb SPEF=$(2).spef VIEW_SDC=$(3) OUT_LIB=$@.tmp $(HANDOFF_OPENROAD) flow/tile/view_derate.tcl,$(4))

$(HANDOFF_TILE)/mau_tile_ss.lib: $(HANDOFF_STAMPS)/tile_views.sha | $(HANDOFF_TILE) $(HANDOFF_LOGS) $(HANDOFF_WORK)/mau_tile_reports
	$(call logged,env $(TILE_ENV) $(TILE_VIEW_SLEWS_ss) THREADS=$(HANDOFF_THREADS) REPORTS=$(HANDOFF_WORK)/mau_tile_reports CORNERS=slow \
	  IN_DB=$(HANDOFF_TILE_SOURCE).odb SPEF=$(HANDOFF_TILE_SOURCE).spef VIEW_SDC=$(HANDOFF_WORK)/mau_tile_views.sdc \
	  OUT_LIB=$@.tmp OUT_LEF=$(HANDOFF_TILE)/mau_tile.lef.tmp \
	  $(HANDOFF_OPENROAD) flow/tile/views.tcl,$(HANDOFF_LOGS)/mau_tile_ss.log)
	$(call handoff_derate,ss,$(HANDOFF_TILE_SOURCE),$(HANDOFF_WORK)/mau_tile_views.sdc,$(HANDOFF_LOGS)/mau_tile_ss_derate.log,,$(TILE_VIEW_SLEWS_ss))
	mv $(HANDOFF_TILE)/mau_tile.lef.tmp $(HANDOFF_TILE)/mau_tile.lef
	mv $@.tmp $@

$(HANDOFF_TILE)/mau_tile.lef: $(HANDOFF_TILE)/mau_tile_ss.lib ;

$(HANDOFF_TILE)/mau_tile_tt.lib $(HANDOFF_TILE)/mau_tile_ff.lib: $(HANDOFF_TILE)/mau_tile_%.lib: $(HANDOFF_STAMPS)/tile_views.sha \
  | $(HANDOFF_TILE) $(HANDOFF_LOGS) $(HANDOFF_WORK)/mau_tile_reports
	$(call logged,env $(TILE_ENV) $(TILE_VIEW_SLEWS_$*) THREADS=$(HANDOFF_THREADS) REPORTS=$(HANDOFF_WORK)/mau_tile_reports CORNERS=$(HANDOFF_CORNER_$*) \
	  IN_DB=$(HANDOFF_TILE_SOURCE).odb SPEF=$(HANDOFF_TILE_SOURCE).spef VIEW_SDC=$(HANDOFF_WORK)/mau_tile_views.sdc \
	  OUT_LIB=$@.tmp $(HANDOFF_OPENROAD) flow/tile/views.tcl,$(HANDOFF_LOGS)/mau_tile_$*.log)
	$(call handoff_derate,$*,$(HANDOFF_TILE_SOURCE),$(HANDOFF_WORK)/mau_tile_views.sdc,$(HANDOFF_LOGS)/mau_tile_$*_derate.log,,$(TILE_VIEW_SLEWS_$*))
	mv $@.tmp $@

# top timing views, one corner a session, the tiles through their own view
# of that corner; the abstract with the slow one
$(HANDOFF_STAMPS)/top_views.sha: $(HANDOFF_STAMPS)/top_source.sha $(HANDOFF_WORK)/mau_top_views.sdc \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TILE)/mau_tile_$(corner).lib) flow/handoff/top_views.tcl \
  flow/tile/view_derate.tcl flow/tile/corners.tcl FORCE
	$(call stamp,$(LIBS_SS) $(LIBS_TT) $(LIBS_FF))

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/mau_top_$(corner).lib): $(HANDOFF_TOP)/mau_top_%.lib: $(HANDOFF_STAMPS)/top_views.sha \
  | $(HANDOFF_TOP) $(HANDOFF_LOGS) $(HANDOFF_WORK)/mau_top_reports
	$(call logged,env DESIGN_TOP=mau_top THREADS=$(HANDOFF_THREADS) REPORTS=$(HANDOFF_WORK)/mau_top_reports \
	  CORNER=$(HANDOFF_CORNER_$*) VIEW_LIBS="$(HANDOFF_LIBS_$*)" \
	  TILE_LIB=$(HANDOFF_TILE)/mau_tile_$*.lib IN_DB=$(HANDOFF_TOP_SOURCE).odb SPEF=$(HANDOFF_TOP_SOURCE).spef \
	  VIEW_SDC=$(HANDOFF_WORK)/mau_top_views.sdc OUT_LIB=$@.tmp $(if $(filter ss,$*),OUT_LEF=$(HANDOFF_TOP)/mau_top.lef.tmp) \
	  $(HANDOFF_OPENROAD) flow/handoff/top_views.tcl,$(HANDOFF_LOGS)/mau_top_$*.log)
	$(call handoff_derate,$*,$(HANDOFF_TOP_SOURCE),$(HANDOFF_WORK)/mau_top_views.sdc,$(HANDOFF_LOGS)/mau_top_$*_derate.log,$(HANDOFF_TILE)/mau_tile_$*.lib)
	$(if $(filter ss,$*),mv $(HANDOFF_TOP)/mau_top.lef.tmp $(HANDOFF_TOP)/mau_top.lef)
	mv $@.tmp $@

$(HANDOFF_TOP)/mau_top.lef: $(HANDOFF_TOP)/mau_top_ss.lib ;

# ports as the functional constraints time them, which the check reads
$(HANDOFF_WORK)/mau_tile_ports.txt: $(HANDOFF_STAMPS)/tile_source.sha constraints/mau_tile_func.sdc flow/handoff/ports.tcl | $(HANDOFF_LOGS)
	$(call logged,env THREADS=$(HANDOFF_THREADS) PORT_LIBS="$(LIBS_SS)" IN_DB=$(HANDOFF_TILE_SOURCE).odb \
	  SDC_FILE=constraints/mau_tile_func.sdc OUT=$@.tmp $(HANDOFF_OPENROAD) flow/handoff/ports.tcl,$(HANDOFF_LOGS)/mau_tile_ports.log)
	mv $@.tmp $@

$(HANDOFF_WORK)/mau_top_ports.txt: $(HANDOFF_STAMPS)/top_source.sha $(HANDOFF_TILE)/mau_tile_ss.lib constraints/mau_top_func.sdc \
  flow/handoff/ports.tcl | $(HANDOFF_LOGS)
	$(call logged,env THREADS=$(HANDOFF_THREADS) PORT_LIBS="$(LIBS_SS) $(HANDOFF_TILE)/mau_tile_ss.lib" \
	  IN_DB=$(HANDOFF_TOP_SOURCE).odb SDC_FILE=constraints/mau_top_func.sdc OUT=$@.tmp \
	  $(HANDOFF_OPENROAD) flow/handoff/ports.tcl,$(HANDOFF_LOGS)/mau_top_ports.log)
	mv $@.tmp $@

# manifests
HANDOFF_SDC_NOTE := sources /opt/signoff/sdc.tcl, which is not among the views
HANDOFF_TILE_VIEWS = $(addprefix $(HANDOFF_TILE)/,mau_tile.gds mau_tile.lef mau_tile.v mau_tile.spef mau_tile_pins.txt \
  $(foreach corner,$(HANDOFF_CORNERS),mau_tile_$(corner).lib) $(foreach mode,$(HANDOFF_MODES),mau_tile_$(mode).sdc))
HANDOFF_TOP_VIEWS = $(addprefix $(HANDOFF_TOP)/,mau_top.gds mau_top.lef mau_top.v mau_top.spef mau_top_pins.txt \
  $(foreach corner,$(HANDOFF_CORNERS),mau_top_$(corner).lib) $(foreach mode,$(HANDOFF_MODES),mau_top_$(mode).sdc))
HANDOFF_SCRIPTS := flow/handoff.mk flow/handoff flow/tile/views.tcl flow/tile/abstract.tcl flow/tile/view_derate.tcl flow/tile/corners.tcl constraints

$(HANDOFF_TILE)/MANIFEST: $(HANDOFF_TILE_VIEWS) flow/handoff/manifest.py FORCE
	$(PYTHON) flow/handoff/manifest.py $@ --block mau_tile --commit "$(HANDOFF_TILE_COMMIT)" \
	  --commit-variable HANDOFF_TILE_COMMIT --database $(addprefix $(HANDOFF_TILE_SOURCE).,odb spef v gds) \
	  --scripts $(HANDOFF_SCRIPTS) \
	  --view mau_tile.gds $(HANDOFF_TILE_SOURCE).gds - - \
	  --view mau_tile.lef $(HANDOFF_TILE_SOURCE).odb - "write_abstract_lef -bloat_occupied_layers" \
	  --view mau_tile.v $(HANDOFF_TILE_SOURCE).v - "physical cells left out" \
	  --view mau_tile.spef $(HANDOFF_TILE_SOURCE).spef - "one extraction for every corner" \
	  --view mau_tile_pins.txt $(HANDOFF_TILE_SOURCE).odb - "flow/handoff/pins.py" \
	  $(foreach corner,$(HANDOFF_CORNERS),--view mau_tile_$(corner).lib \
	    $(HANDOFF_TILE_SOURCE).odb,$(HANDOFF_TILE_SOURCE).spef,$(HANDOFF_WORK)/mau_tile_views.sdc $(corner) \
	    "write_timing_model, $(HANDOFF_CORNER_$(corner)) corner alone, derates added by view_derate.tcl") \
	  $(foreach mode,$(HANDOFF_MODES),--view mau_tile_$(mode).sdc constraints/mau_tile_$(mode).sdc $(mode) "$(HANDOFF_SDC_NOTE)")

$(HANDOFF_TOP)/MANIFEST: $(HANDOFF_TOP_VIEWS) $(HANDOFF_TILE)/MANIFEST flow/handoff/manifest.py FORCE
	$(PYTHON) flow/handoff/manifest.py $@ --block mau_top --commit "$(HANDOFF_TOP_COMMIT)" \
	  --commit-variable HANDOFF_TOP_COMMIT --database $(addprefix $(HANDOFF_TOP_SOURCE).,odb spef v gds) \
	  --scripts $(HANDOFF_SCRIPTS) --include $(HANDOFF_TILE)/MANIFEST \
	  --view mau_top.gds $(HANDOFF_TOP_SOURCE).gds - "the tiles' layout merged in" \
	  --view mau_top.lef $(HANDOFF_TOP_SOURCE).odb - "write_abstract_lef -bloat_occupied_layers" \
	  --view mau_top.v $(HANDOFF_TOP_SOURCE).v - "physical cells left out; mau_tile instances by name" \
	  --view mau_top.spef $(HANDOFF_TOP_SOURCE).spef - "one extraction for every corner; the tiles' nets are in mau_tile.spef" \
	  --view mau_top_pins.txt $(HANDOFF_TOP_SOURCE).odb - "flow/handoff/pins.py" \
	  $(foreach corner,$(HANDOFF_CORNERS),--view mau_top_$(corner).lib \
	    $(HANDOFF_TOP_SOURCE).odb,$(HANDOFF_TOP_SOURCE).spef,$(HANDOFF_WORK)/mau_top_views.sdc,$(HANDOFF_TILE)/mau_tile_$(corner).lib \
	    $(corner) "write_timing_model, $(HANDOFF_CORNER_$(corner)) corner alone, the tiles by mau_tile_$(corner).lib, derates added by view_derate.tcl") \
	  $(foreach mode,$(HANDOFF_MODES),--view mau_top_$(mode).sdc constraints/mau_top_$(mode).sdc $(mode) "$(HANDOFF_SDC_NOTE)")

# The commits are checked first, so that a missing one stops the run before
# any view is written.
handoff-commits:
	@[[ -n "$(HANDOFF_TILE_COMMIT)" && -n "$(HANDOFF_TOP_COMMIT)" ]] || \
	  { echo "HANDOFF FAIL: give HANDOFF_TILE_COMMIT and HANDOFF_TOP_COMMIT, the commits whose flow wrote the databases"; exit 1; }
	@git rev-parse --quiet --verify "$(HANDOFF_TILE_COMMIT)^{commit}" > /dev/null && \
	  git rev-parse --quiet --verify "$(HANDOFF_TOP_COMMIT)^{commit}" > /dev/null || \
	  { echo "HANDOFF FAIL: $(HANDOFF_TILE_COMMIT) or $(HANDOFF_TOP_COMMIT) is no commit of this repository"; exit 1; }

handoff-tile: handoff-commits $(HANDOFF_TILE)/MANIFEST
handoff-top: handoff-commits $(HANDOFF_TOP)/MANIFEST

# consistency of each folder's views
HANDOFF_CHECK = $(PYTHON) flow/handoff/check_views.py

handoff-check: $(HANDOFF_TILE)/MANIFEST $(HANDOFF_TOP)/MANIFEST $(HANDOFF_WORK)/mau_tile_ports.txt $(HANDOFF_WORK)/mau_top_ports.txt
	$(HANDOFF_CHECK) $(HANDOFF_TILE) --block mau_tile --ports $(HANDOFF_WORK)/mau_tile_ports.txt
	$(HANDOFF_CHECK) $(HANDOFF_TOP) --block mau_top --ports $(HANDOFF_WORK)/mau_top_ports.txt

handoff: handoff-commits handoff-tile handoff-top handoff-check

# The check on damaged copies of the top's views, built by make handoff: a
# Liberty pin dropped, a timed output's arcs dropped (the MANIFEST updated for
# both, so that only the pin and arc comparison can fail), and a view changed
# behind the MANIFEST. The case passes only when the check fails each time,
# on the expected problem.
HANDOFF_CASE := $(HANDOFF_WORK)/case

handoff-case:
	@test -f $(HANDOFF_TOP)/MANIFEST -a -f $(HANDOFF_WORK)/mau_top_ports.txt || \
	  { echo "CASE FAIL: no views in $(HANDOFF_TOP); run make handoff first"; exit 1; }
	@if ! $(HANDOFF_CHECK) $(HANDOFF_TOP) --block mau_top --ports $(HANDOFF_WORK)/mau_top_ports.txt > $(HANDOFF_WORK)/case_good.out 2>&1; then \
	  tail -n 4 $(HANDOFF_WORK)/case_good.out; echo "CASE FAIL: the views of $(HANDOFF_TOP) fail already"; exit 1; \
	fi
	@for damage in drop_pin drop_arcs stale_file; do \
	  rm -rf $(HANDOFF_CASE)/$$damage && mkdir -p $(HANDOFF_CASE) && cp -al $(HANDOFF_TOP) $(HANDOFF_CASE)/$$damage; \
	  $(PYTHON) tests/cases/handoff_damage.py $(HANDOFF_CASE)/$$damage --block mau_top --damage $$damage \
	    --ports $(HANDOFF_WORK)/mau_top_ports.txt > $(HANDOFF_CASE)/$$damage.damage 2>&1 || \
	    { cat $(HANDOFF_CASE)/$$damage.damage; echo "CASE FAIL: $$damage: no damaged copy"; exit 1; }; \
	  expected=$$(sed -n 's/^expect //p' $(HANDOFF_CASE)/$$damage.damage); \
	  if $(HANDOFF_CHECK) $(HANDOFF_CASE)/$$damage --block mau_top --ports $(HANDOFF_WORK)/mau_top_ports.txt \
	      > $(HANDOFF_CASE)/$$damage.out 2>&1; then \
	    echo "CASE FAIL: $$damage: the check passes"; exit 1; \
	  fi; \
	  grep -qF -- "$$expected" $(HANDOFF_CASE)/$$damage.out || \
	    { tail -n 4 $(HANDOFF_CASE)/$$damage.out; echo "CASE FAIL: $$damage: the check failed, but not with '$$expected'"; exit 1; }; \
	  echo "case $$damage: $$(grep -F -- "$$expected" $(HANDOFF_CASE)/$$damage.out | head -n 1)"; \
	  rm -rf $(HANDOFF_CASE)/$$damage; \
	done
	@echo "CASE PASS: the hand-off check fails on each damaged copy"
