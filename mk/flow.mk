# Physical flow: synthesis, floorplan and placement of each level
#   make synth-lanai_port floorplan-lanai_port global-place-lanai_port place-lanai_port
#   make place-lanai_slr
# A stage runs again only when the content of its inputs changes.

# Results repeat exactly only at one thread count, so it is fixed.
FLOW_THREADS := 8
FLOW_STAGE = flow/lib/run_stage.sh
FLOW_LIB = flow/lib/settings.tcl flow/lib/common.tcl
OPENROAD_RUN = openroad -no_init -exit -threads $(FLOW_THREADS)

export FLOW_THREADS BUFFER_FLITS

# The top reads the abstract of the partition built at the same depth.
export PARTITION_DIR = $(abspath $(call flow_build,lanai_port))

# Picture widths in pixels
FLOW_PICTURE_WIDTH_lanai_port ?= 300
FLOW_PICTURE_WIDTH_lanai_slr ?= 1000

# A depth given on the command line gets a build folder of its own.
flow_build = build/$(1)$(if $(BUFFER_FLITS),-bf$(BUFFER_FLITS))
# FLOW_SDC_<level> replaces a level's constraints, for trials.
flow_sdc = $(or $(FLOW_SDC_$(1)),constraints/$(1).sdc)

# RTL read by each level's synthesis; the top reads the partition for its ports only
flow_rtl_lanai_port = rtl/lanai_port.v $(sort $(wildcard rtl/port_*.v)) rtl/lanai_sync.v
flow_rtl_lanai_slr = rtl/lanai_slr.v $(sort $(wildcard rtl/slr_*.v)) rtl/lanai_sync.v rtl/lanai_clock_mux.v rtl/lanai_port.v

# The final stage reads the ECO's database. FINAL_FROM=5_route takes the routed database
# as it is, to learn sign-off's findings before the ECO. FINAL_FROM_<level> sets it for
# one level alone, for example the partition's routed database under the top's ECO.
FINAL_FROM ?= 5_3_eco
final_from = $(or $(FINAL_FROM_$(1)),$(FINAL_FROM))
# The partition's ECO is routed on from its wires since run 38, but its detailed route
# still takes about as long as the partition's own, so the partition's final stage takes
# its routed database unless FINAL_FROM_lanai_port is set to 5_3_eco.
FINAL_FROM_lanai_port ?= 5_route

# Passes of the detailed router. Fewer give a routed database that is not clean, to
# learn sign-off's findings early.
ROUTE_END_ITER ?= 64
# Antenna repair rounds after detailed routing, each a routing run of its own
ROUTE_ANTENNA_ROUNDS ?= 3
# Passes of the detailed router after the ECO
ECO_ROUTE_END_ITER ?= 64

# Stage rules for one block
define flow_block
.PHONY: synth-$(1) floorplan-$(1) global-place-$(1) place-$(1) cts-$(1) global-route-$(1) route-$(1) eco-$(1) \
  final-$(1) gds-$(1) picture-$(1)

synth-$(1):
	@BLOCK=$(1) BUILD_DIR=$$(call flow_build,$(1)) $(FLOW_STAGE) $$(call flow_build,$(1)) synth 1_synth.v \
	  "$$(flow_rtl_$(1)) flow/lib/cells/lanai_clock_gate.v flow/lib/settings.tcl flow/lib/synth.tcl flow/$(1)/setup.tcl" \
	  yosys -c flow/lib/synth.tcl

floorplan-$(1): synth-$(1) $(2)
	@$(6) BLOCK=$(1) BUILD_DIR=$$(call flow_build,$(1)) FLOW_SDC=$$(call flow_sdc,$(1)) $(FLOW_STAGE) $$(call flow_build,$(1)) floorplan 2_floorplan.odb \
	  "$$(call flow_build,$(1))/1_synth.v $$(call flow_sdc,$(1)) $(FLOW_LIB) flow/lib/floorplan.tcl flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl flow/$(1)/pdn.tcl $(3)" \
	  $(OPENROAD_RUN) flow/lib/floorplan.tcl

global-place-$(1): floorplan-$(1)
	@$(6) BLOCK=$(1) BUILD_DIR=$$(call flow_build,$(1)) FLOW_SDC=$$(call flow_sdc,$(1)) $(FLOW_STAGE) $$(call flow_build,$(1)) global-place 3_1_global.odb \
	  "$$(call flow_build,$(1))/2_floorplan.odb $$(call flow_sdc,$(1)) $(FLOW_LIB) flow/lib/global_place.tcl flow/$(1)/setup.tcl flow/$(1)/global_place.tcl $(3)" \
	  $(OPENROAD_RUN) flow/lib/global_place.tcl

place-$(1): global-place-$(1)
	@$(6) BLOCK=$(1) BUILD_DIR=$$(call flow_build,$(1)) FLOW_SDC=$$(call flow_sdc,$(1)) $(FLOW_STAGE) $$(call flow_build,$(1)) place 3_place.odb \
	  "$$(call flow_build,$(1))/3_1_global.odb $$(call flow_sdc,$(1)) $(FLOW_LIB) flow/lib/place.tcl flow/lib/partition_repair.tcl flow/$(1)/setup.tcl flow/$(1)/place.tcl $(3)" \
	  $(OPENROAD_RUN) flow/lib/place.tcl

cts-$(1): place-$(1)
	@$(6) BLOCK=$(1) BUILD_DIR=$$(call flow_build,$(1)) FLOW_SDC=$$(call flow_sdc,$(1)) $(FLOW_STAGE) $$(call flow_build,$(1)) cts 4_cts.odb \
	  "$$(call flow_build,$(1))/3_place.odb $$(call flow_sdc,$(1)) $(FLOW_LIB) flow/lib/cts.tcl flow/lib/cts_repair.tcl flow/lib/scan_stitch.tcl flow/lib/partition_repair.tcl flow/$(1)/setup.tcl flow/$(1)/repair.tcl flow/$(1)/cts.tcl$(if $(filter lanai_slr,$(1)), flow/lib/shift_hold.tcl) $(3)" \
	  $(OPENROAD_RUN) flow/lib/cts.tcl

global-route-$(1): cts-$(1)
	@$(6) BLOCK=$(1) BUILD_DIR=$$(call flow_build,$(1)) FLOW_SDC=$$(call flow_sdc,$(1)) $(FLOW_STAGE) $$(call flow_build,$(1)) global-route 5_1_grt.odb \
	  "$$(call flow_build,$(1))/4_cts.odb $$(call flow_sdc,$(1)) $(FLOW_LIB) flow/lib/global_route.tcl flow/lib/partition_repair.tcl flow/lib/eco_partition.tcl flow/$(1)/setup.tcl flow/$(1)/repair.tcl flow/$(1)/route.tcl$(if $(filter lanai_slr,$(1)), flow/lib/shift_hold.tcl) $(3)" \
	  $(OPENROAD_RUN) flow/lib/global_route.tcl

route-$(1): global-route-$(1)
	@$(6) BLOCK=$(1) BUILD_DIR=$$(call flow_build,$(1)) FLOW_SDC=$$(call flow_sdc,$(1)) $(FLOW_STAGE) $$(call flow_build,$(1)) route 5_route.odb \
	  "$$(call flow_build,$(1))/5_1_grt.odb $$(call flow_sdc,$(1)) $(FLOW_LIB) flow/lib/detail_route.tcl flow/lib/partition_repair.tcl flow/lib/eco_partition.tcl flow/$(1)/setup.tcl flow/$(1)/route.tcl" \
	  env ROUTE_END_ITER=$(ROUTE_END_ITER) ROUTE_ANTENNA_ROUNDS=$(ROUTE_ANTENNA_ROUNDS) $(OPENROAD_RUN) flow/lib/detail_route.tcl

eco-$(1): route-$(1) $(7)
	@BLOCK=$(1) BUILD_DIR=$$(call flow_build,$(1)) FLOW_SDC=$$(call flow_sdc,$(1)) $(FLOW_STAGE) $$(call flow_build,$(1)) eco 5_3_eco.odb \
	  "$$(call flow_build,$(1))/5_route.odb $$(call flow_sdc,$(1)) $(FLOW_LIB) flow/lib/eco.tcl flow/lib/extract.tcl flow/lib/shift_hold.tcl flow/lib/partition_repair.tcl flow/lib/eco_partition.tcl flow/$(1)/setup.tcl flow/$(1)/repair.tcl flow/$(1)/eco.tcl flow/$(1)/route.tcl $(8)" \
	  env ROUTE_END_ITER=$(ECO_ROUTE_END_ITER) $(OPENROAD_RUN) flow/lib/eco.tcl

final-$(1): $(if $(filter 5_route,$(call final_from,$(1))),route-$(1),eco-$(1))
	@FINAL_FROM=$(call final_from,$(1)) BLOCK=$(1) BUILD_DIR=$$(call flow_build,$(1)) FLOW_SDC=$$(call flow_sdc,$(1)) $(FLOW_STAGE) $$(call flow_build,$(1)) final 6_final.odb \
	  "$$(call flow_build,$(1))/$(call final_from,$(1)).odb $$(call flow_sdc,$(1)) $(FLOW_LIB) flow/lib/final.tcl flow/$(1)/setup.tcl" \
	  $(OPENROAD_RUN) flow/lib/final.tcl

gds-$(1): final-$(1) $(4)
	@BLOCK=$(1) BUILD_DIR=$$(call flow_build,$(1)) $(FLOW_STAGE) $$(call flow_build,$(1)) gds 6_final.gds \
	  "$$(call flow_build,$(1))/6_final.def flow/lib/gds.sh $(5)" \
	  sh flow/lib/gds.sh $$(call flow_build,$(1)) $(1) "$(5)"

picture-$(1): place-$(1)
	@BLOCK=$(1) BUILD_DIR=$$(call flow_build,$(1)) $(FLOW_STAGE) $$(call flow_build,$(1)) picture $(1)_place.png \
	  "$$(call flow_build,$(1))/3_place.odb flow/lib/picture.tcl flow/lib/picture.py" \
	  sh -c '$(OPENROAD_RUN) flow/lib/picture.tcl && $$$$PYTHON_EXE flow/lib/picture.py $$(call flow_build,$(1))/3_place.shapes $$(call flow_build,$(1))/$(1)_place.png $$(FLOW_PICTURE_WIDTH_$(1))'
endef

# Pictures of the routed levels, from their GDS
# Make looks up no pattern rule for a phony target, so each level has its own rule.
define picture_routed
.PHONY: picture-routed-$(1)
picture-routed-$(1): gds-$(1)
	$$$$PYTHON_EXE flow/lib/picture_gds.py $(call flow_build,$(1))/6_final.gds $(call flow_build,$(1))/$(1)_routed.png \
	  $(FLOW_PICTURE_WIDTH_$(1))
endef
$(foreach level,lanai_port lanai_slr,$(eval $(call picture_routed,$(level))))

# The top reads the partition's abstract and chain file at every stage that times or
# stitches, and merges its GDS at the end. A new abstract can leave the floorplan
# unchanged, so the later stages list the views among their own inputs.
# From its floorplan to its detailed route the top is laid out against an abstract that
# the partition writes from one of its own stages (LAYOUT_ABSTRACT_STAGE, its global route
# by default) into a folder of its own, so that the two levels can route side by side. The
# top's ECO and final stage, and sign-off, read the abstract of the final partition in the
# partition's build folder (ABSTRACT_STAGE). LAYOUT_ABSTRACT_STAGE=3_place lets the top's
# stages be tried before the partition has a clock tree.
LAYOUT_ABSTRACT_STAGE ?= 5_1_grt
ABSTRACT_STAGE ?= 6_final
layout_abstract_dir = $(call flow_build,lanai_port)/abstract-$(LAYOUT_ABSTRACT_STAGE)
# Timing models of a partition stage, and once the partition has its clock tree, its
# registers' mean clock latency at each corner
partition_views = $(1)/lanai_port.lef $(foreach corner,slow typical fast,$(1)/lanai_port_$(corner).lib) \
  $(if $(filter 3_place,$(2)),,$(foreach corner,slow typical fast,$(1)/lanai_port_$(corner).latency)) $(1)/scan_chains.txt
$(eval $(call flow_block,lanai_port))
$(eval $(call flow_block,lanai_slr,layout-abstract-lanai_port,$(call partition_views,$(layout_abstract_dir),$(LAYOUT_ABSTRACT_STAGE)),gds-lanai_port,$(call flow_build,lanai_port)/6_final.gds,PARTITION_DIR=$(abspath $(layout_abstract_dir)),abstract-lanai_port,$(call partition_views,$(call flow_build,lanai_port),$(ABSTRACT_STAGE))))

abstract_after_3_place = place
abstract_after_4_cts = cts
abstract_after_5_1_grt = global-route
abstract_after_6_final = final
export ABSTRACT_STAGE

# abstract_run: the partition's abstract of STAGE, written into FOLDER
define abstract_run
	@mkdir -p $(2)
	@for corner in slow typical fast; do \
	  ABSTRACT_CORNER=$$corner ABSTRACT_STAGE=$(1) ABSTRACT_DIR=$(2) BLOCK=lanai_port BUILD_DIR=$(call flow_build,lanai_port) \
	  FLOW_SDC=$(call flow_sdc,lanai_port) $(FLOW_STAGE) $(2) abstract-$$corner lanai_port_$$corner.lib \
	    "$(call flow_build,lanai_port)/$(1).odb $(call flow_sdc,lanai_port) $(FLOW_LIB) flow/lib/abstract.tcl flow/lib/clock_latency.tcl flow/lanai_port/setup.tcl" \
	    $(OPENROAD_RUN) flow/lib/abstract.tcl || exit 1; \
	done
endef

.PHONY: abstract-lanai_port layout-abstract-lanai_port
abstract-lanai_port: $(abstract_after_$(ABSTRACT_STAGE))-lanai_port
	$(call abstract_run,$(ABSTRACT_STAGE),$(call flow_build,lanai_port))

# The chain file comes from the partition's placement and is copied only when it changes.
layout-abstract-lanai_port: $(abstract_after_$(LAYOUT_ABSTRACT_STAGE))-lanai_port
	$(call abstract_run,$(LAYOUT_ABSTRACT_STAGE),$(layout_abstract_dir))
	@cmp -s $(call flow_build,lanai_port)/scan_chains.txt $(layout_abstract_dir)/scan_chains.txt || \
	  cp $(call flow_build,lanai_port)/scan_chains.txt $(layout_abstract_dir)/scan_chains.txt

# Cell counts of the partition at each buffer depth the architecture allows
FLOW_DEPTHS ?= 8 11 14 15
.PHONY: depth-sweep-lanai_port
depth-sweep-lanai_port:
	@for depth in $(FLOW_DEPTHS); do \
	  $(MAKE) --no-print-directory synth-lanai_port BUFFER_FLITS=$$depth || exit 1; \
	done
	@for depth in $(FLOW_DEPTHS); do \
	  printf 'BUFFER_FLITS %2s: ' $$depth; \
	  grep -E 'cells$$|Chip area for top' build/lanai_port-bf$$depth/synth_stat.txt | tail -2 | tr -s ' ' | tr '\n' ' '; \
	  echo; \
	done
