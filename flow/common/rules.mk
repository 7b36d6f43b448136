# content stamps
# A stage depends on its stamp, which is rewritten only when the sha256 of the
# stage's inputs or settings changes. Give the inputs as prerequisites of the
# stamp, with FORCE, and the settings as the argument.
stamp = @$(PYTHON) $(FLOW_COMMON)/stamp.py $@ --settings '$(strip $(1))' $(filter-out FORCE,$^)

# run a tool with its log, and show the end of the log when it fails
logged = ( $(1) ) > $(2) 2>&1 || { tail -n 40 $(2); echo "failed, see $(2)"; exit 1; }

.PHONY: FORCE
FORCE:

# every kit path reaches the tools through the environment
export PLATFORM_DIR TECH_LEF SC_LEFS LIBS_SS LIBS_TT LIBS_FF DFF_LIB_SS DONT_USE TIEHI_CELL TIELO_CELL
export MAKE_TRACKS_TCL TAPCELL_TCL SET_RC_TCL FASTROUTE_TCL PLACE_SITE THREADS FLOW_COMMON
