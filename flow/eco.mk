# ECO stage

# Each level's ECO reads its routed database from the base results and
# writes the final database of its own variant, eco. The ORFS steps then
# report and stream that database as usual, so that
# results/ihp-sg13g2/LEVEL/eco/6_final.{odb,gds,v,spef,sdc} are the level's
# final views.
ECO_VARIANT = eco
eco_results = $(BUILD)/$(1)/results/ihp-sg13g2/$(1)/$(ECO_VARIANT)
eco_reports = $(BUILD)/$(1)/reports/ihp-sg13g2/$(1)/$(ECO_VARIANT)

# Power and parasitics of each level's routed database
# The grid analysis takes the instance power of a sign-off run on the routed
# database, and the ECO stops without it. Timing repair reads that run's
# parasitics. The top's channels take the channel's own total power.
ECO_SIGNOFF_ssp_channel ?= $(BUILD)/signoff/ssp_channel_routed
ECO_SIGNOFF_ssp_top ?= $(BUILD)/signoff/ssp_top_routed
eco_signoff_ssp_channel = ECO_SIGNOFF=$(ECO_SIGNOFF_ssp_channel)
eco_signoff_ssp_top = ECO_SIGNOFF=$(ECO_SIGNOFF_ssp_top) ECO_CHANNEL_SIGNOFF=$(ECO_SIGNOFF_ssp_channel)
# The top's power run names the channel's routed run as the channels' run,
# since that run stands before the top's ECO while the channel's sign-off
# runs may still be going. The ECO sets the channels' power itself.
eco_power_vars_ssp_top = -D channel_run=$(notdir $(ECO_SIGNOFF_ssp_channel))
eco_power_run = signoff run signoff/$(1)_125.toml -D stage=base $(eco_power_vars_$(1)) --only power,parasitics \
  -j $(SIGNOFF_RUN_JOBS) \
  --out $(ECO_SIGNOFF_$(1)) > $(BUILD)/signoff/$(1)_routed.log 2>&1 \
  || { tail -20 $(BUILD)/signoff/$(1)_routed.log; exit 1; }

# ORFS in the ECO's variant, at the routing thread count
# The top's ECO times the channels by the views of the channel's final
# database.
eco_orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1) FLOW_VARIANT=$(ECO_VARIANT) \
  NUM_CORES=$(ROUTE_CORES) $(eco_views_$(1)) $(eco_libraries_$(1))
eco_views_ssp_top = CHANNEL_VIEWS=$(CURDIR)/$(channel_final_views)

# Time the channel's ECO on the kit's own slow Liberty
# The kit holds revision 0.1.4 of the cells, a few percent slower at the slow
# corner than the platform's 0.1.3, which sign-off reads. Flat timing on
# 0.1.4 found the interpolator's range sums 0.107 ns short (run r24), so the
# channel's repair meets its margins on the slower revision, which covers
# both. The fast corner keeps the platform's views.
kit_slow_cells = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
channel_slow_macros = $(foreach macro,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist,\
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
eco_libraries_ssp_channel = SLOW_LIB_FILES="$(kit_slow_cells) $(channel_slow_macros)"

# Run a step of the level's ECO script: level, step, log name, settings
eco_step = $(call eco_orfs,$(1)) RUN_SCRIPT=$(CURDIR)/flow/$(1)/eco.tcl ECO_STEP=$(2) \
  RUN_LOG_NAME_STEM=$(3) $(eco_signoff_$(1)) $(4) run

# Judge the routed database's power, analyse its grid, edit it, report and stream the
# result, hold its timing to the routed database's, and analyse its grid
# against the hot spots found before
eco_steps = mkdir -p $(call eco_results,$(1)) $(call eco_reports,$(1)) $(BUILD)/signoff \
  && $(call eco_power_run,$(1)) \
  && $(call eco_step,$(1),ir,eco_ir_before,ECO_DB=$(call results,$(1))/6_final.odb \
    ECO_IR=$(call eco_reports,$(1))/ir_before) \
  && $(call eco_step,$(1),edit,eco,ECO_IR=$(call eco_reports,$(1))/ir_before) \
  && cp $(call eco_results,$(1))/6_1_fill.sdc $(call eco_results,$(1))/6_final.sdc \
  && $(call eco_orfs,$(1)) do-6_report do-gds \
  && $(call eco_step,$(1),timing,eco_timing) \
  && $(call eco_step,$(1),ir,eco_ir_after,ECO_DB=$(call eco_results,$(1))/6_final.odb \
    ECO_IR=$(call eco_reports,$(1))/ir_after ECO_SPOTS=$(call eco_results,$(1))/eco_hot_spots.tsv)

ssp_channel_eco = flow/eco.mk flow/lib/eco.tcl flow/lib/extract.tcl flow/ssp_channel/eco.tcl
ssp_top_eco = flow/eco.mk flow/lib/eco.tcl flow/lib/extract.tcl flow/ssp_top/eco.tcl \
  $(addprefix $(channel_final_views)/ssp_channel,.lef _slow.lib _typ.lib _fast.lib)

$(eval $(call stage,ssp_channel,eco,$(channel_stamps)/final.done,$(call eco_steps,ssp_channel)))
$(eval $(call stage,ssp_top,eco,$(top_stamps)/final.done,$(call eco_steps,ssp_top)))

.PHONY: eco
eco: ssp_channel-eco ssp_top-eco
