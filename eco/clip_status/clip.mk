# Release 1.1: profile clip status, an ECO on the release 1.0 top

# Patched sources
# Release 1.0's RTL, bench and model stay as they are. The release 1.1
# sources are a copy with the patches applied, under the build folder.
clip = $(BUILD)/clip
clip_src = $(clip)/src
clip_patches = eco/clip_status/rtl.patch eco/clip_status/tb.patch

$(clip_src)/patched: $(shell find rtl tb model -type f) $(clip_patches) eco/clip_status/clip.mk
	rm -rf $(clip_src)
	mkdir -p $(clip_src)
	cp -r rtl tb model $(clip_src)/
	for patch in $(clip_patches); do patch -s -p1 -d $(clip_src) < $$patch || exit 1; done
	echo $(clip_src)/rtl/ssp_pkg.sv $(clip_src)/rtl/common/*.sv $(clip_src)/rtl/top/*.sv > $(clip_src)/top_files.txt
	@touch $@

.PHONY: clip-sources
clip-sources: $(clip_src)/patched

# ORFS in the top's variant clip, at the routing thread count
# The variant holds the patched synthesis and the ECO's database. The
# channels are timed by the views of the channel's final database.
clip_results = $(BUILD)/ssp_top/results/ihp-sg13g2/ssp_top/clip
clip_reports = $(BUILD)/ssp_top/reports/ihp-sg13g2/ssp_top/clip
clip_orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/ssp_top/config.mk WORK_HOME=$(BUILD)/ssp_top FLOW_VARIANT=clip \
  NUM_CORES=$(ROUTE_CORES) CHANNEL_VIEWS=$(CURDIR)/$(channel_final_views)

# Synthesize the patched top
ssp_top_clip_synth = $(rtl_common) $(wildcard rtl/top/*.sv) flow/lib/synth.mk flow/ssp_top/config.mk \
  $(addprefix constraints/ssp_top.,flow.sdc func.sdc common.sdc) $(clip_patches)
$(eval $(call stage,ssp_top,clip_synth,$(clip_src)/patched $(channel_stamps)/views.done,\
  $(clip_orfs) VERILOG_FILES="`cat $(clip_src)/top_files.txt`" $(synth_steps)))

# Patch release 1.0's final top
# The taps are found on release 1.0's final netlist. The edit writes the
# filled database, which the ORFS steps report and stream as usual, and the
# result's timing is held to release 1.0's. The grid is then analysed as the
# top's ECO analyses it, with release 1.0's instance power, against the hot
# spot that the edit strapped.
clip_liberty = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
clip_step = $(clip_orfs) RUN_SCRIPT=$(CURDIR)/eco/clip_status/eco.tcl ECO_STEP=$(1) RUN_LOG_NAME_STEM=$(2) \
  ECO_TAPS=$(clip_results)/clip_taps.tsv run
ssp_top_clip = eco/clip_status/clip.mk eco/clip_status/eco.tcl eco/clip_status/taps.py flow/lib/eco.tcl \
  flow/lib/extract.tcl flow/ssp_top/eco.tcl
$(eval $(call stage,ssp_top,clip,$(top_stamps)/eco.done $(top_stamps)/clip_synth.done,\
  mkdir -p $(clip_results) $(clip_reports) \
  && python3 -B eco/clip_status/taps.py $(call eco_results,ssp_top)/6_final.v $(clip_liberty) \
    --out $(clip_results)/clip_taps.tsv \
  && $(call clip_step,edit,clip_eco) \
  && cp $(clip_results)/6_1_fill.sdc $(clip_results)/6_final.sdc \
  && $(clip_orfs) do-6_report do-gds \
  && $(call clip_step,timing,clip_timing) \
  && $(clip_orfs) RUN_SCRIPT=$(CURDIR)/flow/ssp_top/eco.tcl ECO_STEP=ir RUN_LOG_NAME_STEM=clip_ir_after \
    $(eco_signoff_ssp_top) ECO_DB=$(clip_results)/6_final.odb ECO_IR=$(clip_reports)/ir_after \
    ECO_SPOTS=$(clip_results)/eco_hot_spots.tsv run))

# Function checks of the patched sources
.PHONY: ci-clip
ci-clip: clip-sources
	signoff run signoff/ssp_top_clip.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) \
	  --out $(BUILD)/signoff/function_clip

# Sign-off of release 1.1
.PHONY: signoff-ssp_top_clip signoff-scripts-clip
signoff-ssp_top_clip: ssp_top-clip
	@mkdir -p $(BUILD)/signoff
	$(call signoff_level,ssp_top_clip)

# The project's scripts on the ECO's database
# They run in folders of their own, after release 1.0's, and the pictures
# and IR maps in runs/ are then release 1.1's.
clip_signoff = $(BUILD)/signoff/ssp_top_clip
clip_scripts = FLAT_TOP=$(clip_signoff) flat=$(BUILD)/flat_clip scan_build=$(BUILD)/scan_clip \
  SCAN_TOP_NETLIST=$(clip_results)/6_final.v TOP_FINAL=$(clip_results) HANDOFF_TOP=$(clip_results) \
  HANDOFF_SIGNOFF_TOP=$(clip_signoff) IR_COMBINED_OUT=$(BUILD)/flat_clip

signoff-scripts-clip:
	$(MAKE) --no-print-directory -k $(clip_scripts) scan flat-timing clock-tree utilization ir-maps ir-combined
