# Yellowthroat-SSP build

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
NUM_CORES ?= 4
ROUTE_CORES ?= 8
BUILD := $(CURDIR)/build

export FLOW_HOME PDK_ROOT
export TMPDIR := /tmp

# Speed grade
# The constraints read the core period (ns) from the environment. Sign-off
# sets it for each configuration, 8.0 at 125 MHz and 8.695 at 115 MHz.
export PERIOD ?= 8.0

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := ssp_top-place

# ORFS steps run in order, even under a parallel make of the checks
orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1) NUM_CORES=$(NUM_CORES)

results = $(BUILD)/$(1)/results/ihp-sg13g2/$(1)/base

# The ECO stage writes each level's final database in a variant of its own
final = $(BUILD)/$(1)/results/ihp-sg13g2/$(1)/eco

# From the clock tree on, each step runs at a fixed thread count, so that a
# rebuild repeats it exactly
orfs_route = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1) NUM_CORES=$(ROUTE_CORES)

.PHONY: FORCE

# Stage inputs
rtl_common = rtl/ssp_pkg.sv $(wildcard rtl/common/*.sv)
floorplan_common = flow/lib/pnr.mk $(addprefix flow/lib/,tracks.tcl fastroute.tcl rows.tcl scan.tcl supply.tcl rc.tcl)
place_common = $(addprefix flow/lib/,stitch.tcl repair.tcl chains.tcl macro_registers.tcl connect.tcl)

ssp_channel_synth = $(rtl_common) $(wildcard rtl/channel/*.sv) flow/lib/synth.mk flow/ssp_channel/config.mk \
  $(addprefix constraints/ssp_channel.,flow.sdc func.sdc common.sdc)
ssp_channel_floorplan = $(floorplan_common) $(addprefix flow/ssp_channel/,floorplan.mk floorplan.tcl pdn.tcl)
ssp_channel_place = $(place_common) $(wildcard $(addprefix flow/ssp_channel/,pins.tcl place.tcl))
ssp_channel_cts = flow/lib/cts.tcl flow/lib/chains.tcl
ssp_channel_grt =
ssp_channel_route =
ssp_channel_final =
ssp_channel_abstract = flow/ssp_channel/config.mk flow/lib/abstract.tcl

channel_views = $(addprefix build/ssp_channel/results/ihp-sg13g2/ssp_channel/base/,ssp_channel.lef ssp_channel_slow.lib ssp_channel_typ.lib ssp_channel_fast.lib)
ssp_top_synth = $(rtl_common) $(wildcard rtl/top/*.sv) flow/lib/synth.mk flow/ssp_top/config.mk \
  $(addprefix constraints/ssp_top.,flow.sdc func.sdc common.sdc) $(channel_views)
ssp_top_floorplan = $(floorplan_common) $(addprefix flow/ssp_top/,floorplan.mk outline.tcl floorplan.tcl pdn.tcl taps.tcl)
ssp_top_place = $(place_common) flow/lib/resize.tcl $(wildcard $(addprefix flow/ssp_top/,pins.tcl place.tcl))
ssp_top_cts = flow/lib/cts.tcl flow/lib/chains.tcl flow/ssp_top/clock.tcl flow/ssp_top/trunk.tcl
ssp_top_grt = flow/ssp_top/global_route.tcl flow/ssp_top/antenna.tcl
ssp_top_route =
ssp_top_final = flow/lib/names.tcl

# Run a stage once its inputs change in content. The hash file is rewritten
# only when the hash differs, so a restored build folder with fresh checkout
# dates is not rebuilt. The previous stage runs first, because its results
# can be inputs of this one.
define stage
$(BUILD)/$(1)/stamps/$(2).sha: FORCE | $(3)
	@mkdir -p $$(@D)
	@new=$$@.$$$$$$$$; { sha256sum $$(sort $$($(1)_$(2))); echo "PERIOD $(PERIOD)"; } > $$$$new; \
	  if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi

$(BUILD)/$(1)/stamps/$(2).done: $(BUILD)/$(1)/stamps/$(2).sha $(3)
	@echo "== $(1) $(2)"
	$(4)
	@touch $$@

.PHONY: $(1)-$(2)
$(1)-$(2): $(BUILD)/$(1)/stamps/$(2).done
endef

channel_stamps = $(BUILD)/ssp_channel/stamps
top_stamps = $(BUILD)/ssp_top/stamps

synth_steps = do-yosys-canonicalize do-yosys do-1_synth

$(eval $(call stage,ssp_channel,synth,,$(call orfs,ssp_channel) $(synth_steps)))
$(eval $(call stage,ssp_channel,floorplan,$(channel_stamps)/synth.done,$(call orfs,ssp_channel) do-floorplan))
$(eval $(call stage,ssp_channel,place,$(channel_stamps)/floorplan.done,$(call orfs,ssp_channel) do-place))
$(eval $(call stage,ssp_channel,cts,$(channel_stamps)/place.done,$(call orfs_route,ssp_channel) do-cts))
$(eval $(call stage,ssp_channel,grt,$(channel_stamps)/cts.done,$(call orfs_route,ssp_channel) do-grt))
$(eval $(call stage,ssp_channel,route,$(channel_stamps)/grt.done,\
  $(call orfs_route,ssp_channel) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc))
$(eval $(call stage,ssp_channel,final,$(channel_stamps)/route.done,$(call orfs_route,ssp_channel) do-finish do-gds))

# Write each corner's view in a session of its own, so that the fast view
# does not get the slow clock-to-output. The top is built on views of the
# routed channel before its ECO, so that it is routed while the channel's ECO
# runs. The top's ECO and sign-off read views of the channel's final
# database, written to the channel's variant views. The channel's ECO
# buffers long input nets, which shortens those inputs' paths and raised
# their hold times by up to 0.25 ns at the fast corner. CI takes the views
# from the placed channel, which gives the top's synthesis the same ports in
# a fraction of the time.
CHANNEL_VIEW_STAGE ?= final
channel_view_db_place = 3_place.odb
channel_view_db_cts = 4_cts.odb
channel_view_db_final = 6_final.odb
channel_view_db_eco = ../eco/6_final.odb
channel_view_db = $(channel_view_db_$(CHANNEL_VIEW_STAGE))
channel_view = $(call orfs,ssp_channel) CORNERS=$(1) VIEW_DB=$(channel_view_db) \
  RUN_SCRIPT=$(CURDIR)/flow/lib/abstract.tcl RUN_LOG_NAME_STEM=abstract_$(1) run

$(eval $(call stage,ssp_channel,abstract,$(channel_stamps)/$(CHANNEL_VIEW_STAGE).done,\
  $(call channel_view,slow) && $(call channel_view,typ) && $(call channel_view,fast)))

channel_final_views = build/ssp_channel/results/ihp-sg13g2/ssp_channel/views
channel_final_view = $(call orfs,ssp_channel) FLOW_VARIANT=views CORNERS=$(1) VIEW_DB=../eco/6_final.odb \
  RUN_SCRIPT=$(CURDIR)/flow/lib/abstract.tcl RUN_LOG_NAME_STEM=abstract_$(1) run
ssp_channel_views = $(ssp_channel_abstract)
$(eval $(call stage,ssp_channel,views,$(channel_stamps)/eco.done,\
  $(call channel_final_view,slow) && $(call channel_final_view,typ) && $(call channel_final_view,fast)))

$(eval $(call stage,ssp_top,synth,$(channel_stamps)/abstract.done,$(call orfs,ssp_top) $(synth_steps)))
$(eval $(call stage,ssp_top,floorplan,$(top_stamps)/synth.done,$(call orfs,ssp_top) do-floorplan))
$(eval $(call stage,ssp_top,place,$(top_stamps)/floorplan.done,$(call orfs,ssp_top) do-place))
$(eval $(call stage,ssp_top,cts,$(top_stamps)/place.done,$(call orfs_route,ssp_top) do-cts))
$(eval $(call stage,ssp_top,grt,$(top_stamps)/cts.done,$(call orfs_route,ssp_top) do-grt))
$(eval $(call stage,ssp_top,route,$(top_stamps)/grt.done,\
  $(call orfs_route,ssp_top) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc))
# The top's GDS takes the channel's final GDS, which the channel's ECO writes.
# Between fill and the report, instances that share a net's name are renamed.
$(eval $(call stage,ssp_top,final,$(top_stamps)/route.done $(channel_stamps)/views.done,\
  $(call orfs_route,ssp_top) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc \
  && $(call orfs_route,ssp_top) RUN_SCRIPT=$(CURDIR)/flow/lib/names.tcl RUN_LOG_NAME_STEM=6_1_names run \
  && $(call orfs_route,ssp_top) do-6_report elapsed do-gds))

.PHONY: synth place
synth: ssp_channel-synth ssp_top-synth
place: ssp_channel-place ssp_top-place

# Interpolation sizing
# Each run synthesizes the channel from a copy of the package with the
# multiplier count changed, in a build folder of its own.
SIZING = 3 4 6

.PHONY: sizing
sizing: $(foreach count,$(SIZING),$(BUILD)/sizing/m$(count)/cells.txt)
	@for count in $(SIZING); do echo "INTERP_MULTIPLIERS=$$count"; cat $(BUILD)/sizing/m$$count/cells.txt; done

$(BUILD)/sizing/m%/cells.txt: $(ssp_channel_synth)
	@mkdir -p $(@D)
	sed -E 's/(INTERP_MULTIPLIERS *= *)[0-9]+/\1$*/' rtl/ssp_pkg.sv > $(@D)/ssp_pkg.sv
	grep -q "INTERP_MULTIPLIERS = $*;" $(@D)/ssp_pkg.sv
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/ssp_channel/config.mk \
	  WORK_HOME=$(@D) NUM_CORES=$(NUM_CORES) PACKAGE_FILE=$(@D)/ssp_pkg.sv do-yosys-canonicalize do-yosys
	python3 flow/lib/count_cells.py $(@D)/results/ihp-sg13g2/ssp_channel/base/1_2_yosys.v > $@

# Synthesis cell counts
.PHONY: %-cells
%-cells: %-synth
	python3 flow/lib/count_cells.py $(call results,$*)/1_2_yosys.v

# Run a script in the flow's environment on a level's results
run_script = $(call orfs,$(1)) RUN_SCRIPT=$(CURDIR)/$(2) RUN_LOG_NAME_STEM=$(basename $(notdir $(2))) run

# Placed timing
.PHONY: %-timing
%-timing: %-place
	$(call run_script,$*,flow/lib/timing.tcl)

# Placed timing by unit, with the slack histogram
.PHONY: %-trial
%-trial: %-place
	$(call run_script,$*,flow/lib/trial.tcl)

# Floorplan and scan targets
.PHONY: ssp_channel-check
ssp_channel-check: ssp_channel-place
	$(call run_script,ssp_channel,flow/check/floorplan.tcl)

# Flow checks through placement of the channel
.PHONY: ci-flow
ci-flow: ssp_channel-place
	$(call run_script,ssp_channel,flow/check/placed.tcl)
	$(call run_script,ssp_channel,flow/check/floorplan.tcl)

# Bad inputs, each of which must fail its check
# Both checks must pass on the placed channel first, so that each failure
# below comes from its bad input alone.
.PHONY: check-cases
check-cases: ci-flow
	@failed=0; \
	for case in $(sort $(wildcard tests/cases/placed_*.tcl tests/cases/floorplan_*.tcl)); do \
	  check=flow/check/$${case#tests/cases/}; check=$${check%%_*}.tcl; \
	  log=$(BUILD)/ssp_channel/cases/$$(basename $$case .tcl).log; mkdir -p $$(dirname $$log); \
	  $(call orfs,ssp_channel) RUN_SCRIPT=$(CURDIR)/$$check CHECK_CASE=$(CURDIR)/$$case \
	    RUN_LOG_NAME_STEM=case run > $$log 2>&1; \
	  status=$$?; first=$$(grep -m1 '^FAIL' $$log); \
	  if [ $$status -ne 0 ] && [ -n "$$first" ]; then \
	    echo "caught $$case: $$first"; \
	  else \
	    echo "NOT CAUGHT $$case (exit $$status)"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# Layout pictures
# The strip is four times as wide as tall, so it gets twice the width.
.PHONY: pictures
pictures: runs/ssp_channel_place.png runs/ssp_top_place.png runs/ssp_channel_final.png runs/ssp_top_final.png

picture_width_ssp_channel = 640
picture_width_ssp_top = 1280

runs/%_place.png: $(BUILD)/%/stamps/place.done flow/lib/picture.tcl
	$(call orfs,$*) RUN_SCRIPT=$(CURDIR)/flow/lib/picture.tcl PICTURE=$(CURDIR)/$@ PICTURE_DB=3_place.odb \
	  PICTURE_WIDTH=$(picture_width_$*) RUN_LOG_NAME_STEM=picture run

runs/%_final.png: $(BUILD)/%/stamps/eco.done flow/lib/picture.tcl
	$(call orfs,$*) RUN_SCRIPT=$(CURDIR)/flow/lib/picture.tcl PICTURE=$(CURDIR)/$@ PICTURE_DB=../eco/6_final.odb \
	  PICTURE_WIDTH=$(picture_width_$*) RUN_LOG_NAME_STEM=picture run

# Continuous integration
# The function checks and the channel's flow run side by side, each with its
# own output folder, since a sign-off run empties its folder first. CI judges
# the 125 MHz grade.
SIGNOFF_JOBS ?= 6
early = $(BUILD)/signoff/early

.PHONY: ci ci-function ci-xcheck ci-layout
ci:
	$(MAKE) --no-print-directory -j4 --output-sync=target ci-function ci-xcheck ci-layout equiv-mutants extra-drc-cases \
	  verdict-cases
	@echo "ci: all checks passed"

ci-function:
	signoff run signoff/ssp_channel_125.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) \
	  --out $(BUILD)/signoff/function_channel
	signoff run signoff/ssp_top_125.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) \
	  --out $(BUILD)/signoff/function

ci-xcheck:
	tests/xcheck/run.sh

ci-layout: check-cases
	$(MAKE) --no-print-directory CHANNEL_VIEW_STAGE=place ssp_top-synth
	signoff run signoff/ssp_channel_125.toml --early $(call results,ssp_channel)/3_place.odb \
	  --out $(early)/ssp_channel
	signoff run signoff/ssp_top_125.toml --early $(call results,ssp_top)/1_2_yosys.v \
	  -D channel=$(call results,ssp_channel) --out $(early)/ssp_top

# Sign-off
# Each level is built to GDS and judged in folders of its own, at 125 MHz and
# at 115 MHz on the same final databases. The channel is judged while the top
# is built, and the top's runs follow, since they read the channel's views.
# The project's own scripts follow. A level that the command leaves open
# still lets the scripts run, and the target fails at the end. Each run
# writes its figures to runs/signoff.csv, which the README's table and a
# release run are checked against.
SIGNOFF_RUN_JOBS ?= 8
signoff_out = $(BUILD)/signoff
signoff_files = $(signoff_out)/$(1) $(signoff_out)/$(1).log $(signoff_out)/$(1).status

# Clear the run's folder, log and exit status first, and keep the new status,
# so that the verdict never reads an earlier run's files
signoff_level = rm -rf $(call signoff_files,$(1)) && { \
  signoff run signoff/$(1).toml -j $(2) --record --out $(signoff_out)/$(1) 2>&1 | tee $(signoff_out)/$(1).log; \
  status=$$?; echo $$status > $(signoff_out)/$(1).status; exit $$status; }
signoff_configs = ssp_channel_125 ssp_channel ssp_top_125 ssp_top

.PHONY: signoff signoff-ssp_channel signoff-ssp_top signoff-scripts
signoff-ssp_channel: ssp_channel-eco
	@mkdir -p $(signoff_out)
	$(call signoff_level,ssp_channel_125,$(SIGNOFF_RUN_JOBS))
	$(call signoff_level,ssp_channel,$(SIGNOFF_RUN_JOBS))

# The top's two runs go side by side, each on half the threads
signoff-ssp_top: ssp_top-eco
	@mkdir -p $(signoff_out)
	$(call signoff_level,ssp_top_125,4) & first=$$!; \
	$(call signoff_level,ssp_top,4) & second=$$!; \
	status=0; wait $$first || status=1; wait $$second || status=1; exit $$status

signoff-scripts:
	$(MAKE) --no-print-directory -k scan flat-timing clock-tree utilization ir-maps ir-combined

# Judge each configuration by this run's own exit status, log and report
# A level whose build fails is never judged, and its configurations then
# have no files newer than the start stamp.
signoff:
	@mkdir -p $(signoff_out)
	rm -rf $(foreach config,$(signoff_configs),$(call signoff_files,$(config)))
	touch $(signoff_out)/started
	-$(MAKE) --no-print-directory -j2 signoff-ssp_channel ssp_top-eco
	-$(MAKE) --no-print-directory signoff-ssp_top
	@status=0; \
	$(MAKE) --no-print-directory signoff-scripts || status=1; \
	flow/check/verdicts.sh $(signoff_out) $(signoff_out)/started $(signoff_configs) || status=1; \
	exit $$status

# Bad inputs of the verdict, each of which must fail it
.PHONY: verdict-cases
verdict-cases:
	tests/cases/verdict_stale.sh $(BUILD)/cases/verdict

include flow/check/levels.mk
include tests/scan/scan.mk
include flow/handoff.mk
include tests/equiv/equiv.mk
include flow/eco.mk
include flow/check/decks.mk
