# ============================================================================
# Makefile
# Synthesis, layout stages and checks of both levels
# ============================================================================

# ----------------------------------------------------------------------------
# Conventions
# ----------------------------------------------------------------------------
# Every layout stage runs as `openroad -exit -threads 4 SCRIPT` from the
# repository root, with LEVEL and BUILD (build/LEVEL) in its environment. It
# reads $BUILD/PREVIOUS.odb and writes $BUILD/STAGE.odb. SCRIPT is
# flow/LEVEL/STAGE.tcl where that exists, else flow/STAGE.tcl, and every
# script sources flow/setup.tcl first.
LEVEL       ?= lcu_channel
LEVELS       = lcu_channel lcu_top
BUILD        = build/$(LEVEL)
KIT          = build/kit
THREADS      = 4
ROUTE_THREADS = 12
DROUTE_ITERATIONS ?= 64
route_passes = $(or $(DROUTE_ITERATIONS_$(1)),$(DROUTE_ITERATIONS))
REPAIR_ITERATIONS ?= 40
# Timing repair after the tree sees the slow and the fast corner together, so
# that hold is repaired where it is shortest. Other stages time at SS.
REPAIR_CORNERS = SS FF
FLOW_HOME   ?= /opt/orfs/flow
PLATFORM     = $(FLOW_HOME)/platforms/asap7
OPENROAD     = openroad -exit -no_init -threads $(THREADS)
YOSYS        = yosys
SIGNOFF      = signoff
TMPDIR       = /tmp

# Per-level inputs
DESIGN_lcu_channel    = designs/lcu_channel.json
DESIGN_lcu_top        = design.json
BLACKBOXES_lcu_channel =
BLACKBOXES_lcu_top     = lcu_channel

# The partition's routed database is repaired by an ECO stage and routed
# again before fill.
ROUTED_lcu_channel    = eco_route
ROUTED_lcu_top        = route

# Synthesis parameter overrides, for a record only (PARAMS="LANES=2")
PARAMS      ?=

export FLOW_HOME TMPDIR

.DELETE_ON_ERROR:
.PHONY: all synth floorplan pdn place scan abstract kit ci FORCE \
        check-floorplan check-floorplan-fails

all: lcu_channel-final lcu_top-final lcu_top-feed-points

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stamp holds the digest of a step's input files and settings. It is
# rewritten only when that digest changes, so a step reruns when the content
# of its inputs changes, never for a newer date alone.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FLOW_COMMON = flow/kit.tcl flow/setup.tcl flow/rules.tcl flow/checks.tcl

# ----------------------------------------------------------------------------
# Kit copies
# ----------------------------------------------------------------------------
KIT_NAMES = $(foreach c,SS TT FF,$(foreach v,L R SL, \
              asap7sc7p5t_AO_$(v)VT_$(c)_nldm_211120 asap7sc7p5t_INVBUF_$(v)VT_$(c)_nldm_220122 \
              asap7sc7p5t_OA_$(v)VT_$(c)_nldm_211120 asap7sc7p5t_SIMPLE_$(v)VT_$(c)_nldm_211120))
KIT_FILES = $(foreach n,$(KIT_NAMES),$(KIT)/$(n).lib)

kit: $(KIT_FILES)

$(KIT)/%.lib: $(PLATFORM)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

# ----------------------------------------------------------------------------
# Level rules
# ----------------------------------------------------------------------------
stage_script = $(firstword $(wildcard flow/$(1)/$(2).tcl) flow/$(2).tcl)

# A level's synthesis reads the sources that its design file lists, so only
# those enter its stamp: a change to the top's own units leaves the partition
# as it is.
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

define level_rules
build/$(1)/synth.stamp: FORCE
	$$(call stamp,flow/synth.tcl flow/kit.tcl flow/scan_map.v $(DESIGN_$(1)) $$(call design_files,$(DESIGN_$(1))),$(PARAMS) $(BLACKBOXES_$(1)))

build/$(1)/synth.v: build/$(1)/synth.stamp | $(KIT_FILES)
	LEVEL=$(1) BUILD=build/$(1) DESIGN=$(DESIGN_$(1)) BLACKBOXES="$(BLACKBOXES_$(1))" PARAMS="$(PARAMS)" \
	  $(YOSYS) -q -l build/$(1)/synth.log -c flow/synth.tcl > /dev/null

build/$(1)/floorplan.stamp: build/$(1)/synth.stamp $(if $(BLACKBOXES_$(1)),build/lcu_channel/abstract.stamp) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) $(FLOW_COMMON) $$(call stage_script,$(1),floorplan) \
	  $$(wildcard flow/sdc/$(1).*.sdc))

build/$(1)/floorplan.odb: build/$(1)/floorplan.stamp build/$(1)/synth.v \
                          $$(if $(BLACKBOXES_$(1)),build/lcu_channel/abstract.done)
	LEVEL=$(1) BUILD=build/$(1) $(OPENROAD) -log build/$(1)/floorplan.log $$(call stage_script,$(1),floorplan)

build/$(1)/pdn.stamp: build/$(1)/floorplan.stamp FORCE
	$$(call stamp,$$< $(FLOW_COMMON) $$(call stage_script,$(1),pdn))

build/$(1)/pdn.odb: build/$(1)/pdn.stamp build/$(1)/floorplan.odb
	LEVEL=$(1) BUILD=build/$(1) $(OPENROAD) -log build/$(1)/pdn.log $$(call stage_script,$(1),pdn)

build/$(1)/place.stamp: build/$(1)/pdn.stamp FORCE
	$$(call stamp,$$< $(FLOW_COMMON) $$(call stage_script,$(1),place))

build/$(1)/place.odb: build/$(1)/place.stamp build/$(1)/pdn.odb
	LEVEL=$(1) BUILD=build/$(1) $(OPENROAD) -log build/$(1)/place.log $$(call stage_script,$(1),place)

build/$(1)/scan.stamp: build/$(1)/place.stamp FORCE
	$$(call stamp,$$< $(FLOW_COMMON) $$(call stage_script,$(1),scan))

build/$(1)/scan.odb: build/$(1)/scan.stamp build/$(1)/place.odb
	LEVEL=$(1) BUILD=build/$(1) $(OPENROAD) -log build/$(1)/scan.log $$(call stage_script,$(1),scan)

build/$(1)/cts.stamp: build/$(1)/scan.stamp FORCE
	$$(call stamp,$$< $(FLOW_COMMON) $$(call stage_script,$(1),cts))

build/$(1)/cts.odb: build/$(1)/cts.stamp build/$(1)/scan.odb
	LEVEL=$(1) BUILD=build/$(1) $(OPENROAD) -log build/$(1)/cts.log $$(call stage_script,$(1),cts)

build/$(1)/repair.stamp: build/$(1)/cts.stamp FORCE
	$$(call stamp,$$< $(FLOW_COMMON) $$(call stage_script,$(1),repair) $$(wildcard flow/$(1)/hold_marks.tcl),$(REPAIR_ITERATIONS) $(REPAIR_CORNERS))

build/$(1)/repair.odb: build/$(1)/repair.stamp build/$(1)/cts.odb
	LEVEL=$(1) BUILD=build/$(1) REPAIR_ITERATIONS=$(REPAIR_ITERATIONS) CORNERS="$(REPAIR_CORNERS)" \
	  $(OPENROAD) -log build/$(1)/repair.log $$(call stage_script,$(1),repair)

build/$(1)/groute.stamp: build/$(1)/repair.stamp FORCE
	$$(call stamp,$$< $(FLOW_COMMON) $$(call stage_script,$(1),groute) $$(wildcard flow/$(1)/groute_repair.tcl flow/$(1)/router.tcl flow/$(1)/hold_marks.tcl flow/$(1)/port_clock.tcl),$(REPAIR_CORNERS))

build/$(1)/groute.odb: build/$(1)/groute.stamp build/$(1)/repair.odb
	LEVEL=$(1) BUILD=build/$(1) CORNERS="$(REPAIR_CORNERS)" \
	  $(OPENROAD) -log build/$(1)/groute.log $$(call stage_script,$(1),groute)
	$$(if $$(wildcard flow/$(1)/groute_repair.tcl),LEVEL=$(1) BUILD=build/$(1) CORNERS="$(REPAIR_CORNERS)" \
	  $(OPENROAD) -log build/$(1)/groute_repair.log flow/$(1)/groute_repair.tcl)

build/$(1)/route.stamp: build/$(1)/groute.stamp FORCE
	$$(call stamp,$$< $(FLOW_COMMON) $$(call stage_script,$(1),route),$$(call route_passes,$(1)))

build/$(1)/route.odb: build/$(1)/route.stamp build/$(1)/groute.odb
	LEVEL=$(1) BUILD=build/$(1) ROUTE_THREADS=$(ROUTE_THREADS) DROUTE_ITERATIONS=$$(call route_passes,$(1)) \
	  openroad -exit -no_init -threads $(ROUTE_THREADS) -log build/$(1)/route.log $$(call stage_script,$(1),route)

build/$(1)/eco.stamp: build/$(1)/route.stamp FORCE
	$$(call stamp,$$< $(FLOW_COMMON) flow/extract.tcl flow/spef_drop_nets.py $$(call stage_script,$(1),eco),$(REPAIR_CORNERS))

build/$(1)/eco.odb: build/$(1)/eco.stamp build/$(1)/route.odb
	LEVEL=$(1) BUILD=build/$(1) CORNERS="$(REPAIR_CORNERS)" \
	  $(OPENROAD) -log build/$(1)/eco.log $$(call stage_script,$(1),eco)

build/$(1)/eco_route.stamp: build/$(1)/eco.stamp FORCE
	$$(call stamp,$$< $(FLOW_COMMON) flow/extract.tcl $$(call stage_script,$(1),eco_route),$(REPAIR_CORNERS))

build/$(1)/eco_route.odb: build/$(1)/eco_route.stamp build/$(1)/eco.odb
	LEVEL=$(1) BUILD=build/$(1) ROUTE_THREADS=$(ROUTE_THREADS) CORNERS="$(REPAIR_CORNERS)" \
	  openroad -exit -no_init -threads $(ROUTE_THREADS) -log build/$(1)/eco_route.log $$(call stage_script,$(1),eco_route)

build/$(1)/final.stamp: build/$(1)/$(ROUTED_$(1)).stamp FORCE
	$$(call stamp,$$< $(FLOW_COMMON) flow/extract.tcl $$(call stage_script,$(1),final) flow/gds.py,$(REPAIR_CORNERS))

build/$(1)/final.odb: build/$(1)/final.stamp build/$(1)/$(ROUTED_$(1)).odb
	LEVEL=$(1) BUILD=build/$(1) CORNERS="$(REPAIR_CORNERS)" \
	  $(OPENROAD) -log build/$(1)/final.log $$(call stage_script,$(1),final)

build/$(1)/final.gds: build/$(1)/final.odb $(foreach b,$(BLACKBOXES_$(1)),build/$(b)/final.gds)
	klayout -zz -r flow/gds.py -rd source=build/$(1)/final.def -rd gds=$$@ -rd level=$(1) \
	  -rd blocks="$(foreach b,$(BLACKBOXES_$(1)),build/$(b)/final.gds)" > build/$(1)/gds.log

$(1)-cts: build/$(1)/cts.odb
$(1)-repair: build/$(1)/repair.odb
$(1)-groute: build/$(1)/groute.odb
$(1)-route: build/$(1)/route.odb
$(1)-eco: build/$(1)/eco_route.odb
$(1)-final: build/$(1)/final.gds
.PHONY: $(1)-cts $(1)-repair $(1)-groute $(1)-route $(1)-eco $(1)-final

$(1)-synth: build/$(1)/synth.v
$(1)-floorplan: build/$(1)/floorplan.odb
$(1)-pdn: build/$(1)/pdn.odb
$(1)-place: build/$(1)/place.odb
$(1)-scan: build/$(1)/scan.odb
.PHONY: $(1)-synth $(1)-floorplan $(1)-pdn $(1)-place $(1)-scan
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

synth: $(LEVEL)-synth
floorplan: $(LEVEL)-floorplan
pdn: $(LEVEL)-pdn
place: $(LEVEL)-place
scan: $(LEVEL)-scan

# ----------------------------------------------------------------------------
# Size by unit
# ----------------------------------------------------------------------------
# A hierarchical synthesis with the flow's settings gives cells, flops and
# area by unit in build/LEVEL/units.txt, and the large registers by module.
# The run fails when a listed unit is not an instance of the level's top.
UNITS_lcu_channel = u_link_in u_stage u_comp u_issue u_ctab u_rtrack u_tail u_decomp u_resp u_link_out
UNITS_lcu_top     = u_fab0 u_fab1 u_ahb_regs u_cfg_cdc u_counters

define unit_rules
$(1)-units: $(KIT_FILES)
	@mkdir -p build/$(1)
	LEVEL=$(1) BUILD=build/$(1) DESIGN=$(DESIGN_$(1)) BLACKBOXES="$(BLACKBOXES_$(1))" UNITS="$(UNITS_$(1))" \
	  $(YOSYS) -q -l build/$(1)/units.log -c flow/units.tcl > /dev/null
	cat build/$(1)/units.txt
.PHONY: $(1)-units
endef

$(foreach level,$(LEVELS),$(eval $(call unit_rules,$(level))))

units: lcu_channel-units lcu_top-units

.PHONY: units

# ----------------------------------------------------------------------------
# Partition views for the top
# ----------------------------------------------------------------------------
# The abstract comes from the stitched placement, since pins and outline are
# fixed there, and the top's layout uses the timing views of the routed
# partition, from its extracted parasitics. The early views, from the
# placement, serve the top's early checks in CI. Each corner's timing view is
# written in a session of its own, because with several corners loaded every
# view gets the slow clock-to-output.
ABSTRACT = build/lcu_channel

define write_views
	for corner in SS TT FF; do \
	  LEVEL=lcu_channel BUILD=$(ABSTRACT) VIEW=lib STAGE=$(1) VIEWS=$(2) CORNERS=$$corner \
	    $(OPENROAD) -log $(ABSTRACT)/views_$(1)_$$corner.log flow/lcu_channel/abstract.tcl || exit 1; \
	done
endef

$(ABSTRACT)/early.stamp: $(ABSTRACT)/scan.stamp FORCE
	$(call stamp,$< $(FLOW_COMMON) flow/lcu_channel/abstract.tcl flow/sdc/lcu_channel.func.sdc)

$(ABSTRACT)/early.done: $(ABSTRACT)/early.stamp $(ABSTRACT)/scan.odb
	LEVEL=lcu_channel BUILD=$(ABSTRACT) VIEW=lef STAGE=scan \
	  $(OPENROAD) -log $(ABSTRACT)/abstract_lef.log flow/lcu_channel/abstract.tcl
	$(call write_views,scan,$(ABSTRACT)/early)
	touch $@

$(ABSTRACT)/abstract.stamp: $(ABSTRACT)/final.stamp $(ABSTRACT)/early.stamp FORCE
	$(call stamp,$(filter-out FORCE,$^) $(FLOW_COMMON) flow/lcu_channel/abstract.tcl flow/sdc/lcu_channel.func.sdc)

$(ABSTRACT)/abstract.done: $(ABSTRACT)/abstract.stamp $(ABSTRACT)/final.odb $(ABSTRACT)/early.done
	$(call write_views,final,$(ABSTRACT))
	touch $@

abstract: $(ABSTRACT)/abstract.done

# ----------------------------------------------------------------------------
# Top feed points
# ----------------------------------------------------------------------------
# The sign-off configuration includes the top's feed points from a committed
# copy, so the power stage must give the same points.
lcu_top-feed-points: build/lcu_top/pdn.odb
	cmp build/lcu_top/power_sources.toml signoff/lcu_top.power.toml

.PHONY: lcu_top-feed-points

# ----------------------------------------------------------------------------
# Floorplan and scan check
# ----------------------------------------------------------------------------
# The second target runs the check on a layout with known faults and passes
# only when the check fails on it.
check-floorplan: build/lcu_channel/scan.odb
	LEVEL=lcu_channel BUILD=build/lcu_channel DATABASE=build/lcu_channel/scan.odb \
	  $(OPENROAD) -log build/lcu_channel/check_floorplan.log flow/check_floorplan.tcl

check-floorplan-fails: build/lcu_channel/scan.odb
	@mkdir -p build/check_case
	LEVEL=lcu_channel BUILD=build/check_case SOURCE=build/lcu_channel/scan.odb \
	  $(OPENROAD) -log build/check_case/make_case.log tests/cases/floorplan_faults.tcl
	@if LEVEL=lcu_channel BUILD=build/lcu_channel DATABASE=build/check_case/faults.odb \
	  $(OPENROAD) -log build/check_case/check_floorplan.log flow/check_floorplan.tcl; then \
	  echo "check_floorplan passed a layout with known faults"; exit 1; \
	else \
	  echo "check_floorplan failed the faulty layout, as it must"; \
	fi

# ----------------------------------------------------------------------------
# Placement picture
# ----------------------------------------------------------------------------
# runs/LEVEL_placed.png is made here from the placed and stitched database.
PICTURE_LEFS = $(addprefix $(PLATFORM)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
                 asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_64x256.lef fakeram_256x128.lef)

# The top has no scan stage yet, so its picture is made from placement.
PICTURE_STAGE = $(if $(filter lcu_top,$(LEVEL)),place,scan)

picture: build/$(LEVEL)/$(PICTURE_STAGE).odb
	LEVEL=$(LEVEL) BUILD=build/$(LEVEL) STAGE=$(PICTURE_STAGE) $(OPENROAD) -log build/$(LEVEL)/write_def.log flow/write_def.tcl
	klayout -zz -r flow/picture.py -rd source=build/$(LEVEL)/placed.def -rd png=runs/$(LEVEL)_placed.png \
	  -rd lefs="$(PICTURE_LEFS) $(if $(filter lcu_top,$(LEVEL)),$(ABSTRACT)/lcu_channel.lef)"
	rm -f runs/$(LEVEL)_placed.png.oas

.PHONY: picture

# runs/LEVEL_routed.png is made from the level's final GDS, signal layers only.
layout-picture: build/$(LEVEL)/final.gds
	klayout -zz -r flow/layout_picture.py -rd gds=$< -rd lyp=$(PLATFORM)/KLayout/asap7.lyp \
	  -rd png=runs/$(LEVEL)_routed.png

.PHONY: layout-picture

# runs/LEVEL_congestion.png is the overflow that the level's global route
# reported. The router writes no report when it leaves none.
congestion-map: build/$(LEVEL)/groute.odb
	@test -s build/$(LEVEL)/congestion.rpt || { echo "congestion-map: no overflow reported for $(LEVEL)"; exit 1; }
	openroad -python -exit flow/congestion_map.py build/$(LEVEL)/groute.odb build/$(LEVEL)/congestion.rpt \
	  runs/$(LEVEL)_congestion.png

.PHONY: congestion-map

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# Each sign-off run writes to a folder of its own, so they can run side by side.
ci: ci-function-lcu_channel ci-function-lcu_top ci-early-lcu_channel ci-early-lcu_top \
    check-floorplan check-floorplan-fails four-state four-state-fails ci-scan ci-targets ir-total-fails \
    link-registers link-registers-fails

# The stitched placement of the partition stands in for its routed netlist in
# CI: its chains are flushed, and its cells and padding are checked.
build/lcu_channel/scan.v: build/lcu_channel/scan.odb
	LEVEL=lcu_channel BUILD=build/lcu_channel STAGE=scan $(OPENROAD) -log build/lcu_channel/write_netlist.log \
	  flow/write_netlist.tcl

ci-scan: build/lcu_channel/scan.v
	$(MAKE) scan-shift-lcu_channel NETLIST=$<
	$(MAKE) scan-shift-fails NETLIST=$<

ci-targets: build/lcu_channel/scan.odb
	$(MAKE) targets-lcu_channel targets-lcu_channel-fails chip-rules-lcu_channel chip-rules-lcu_channel-fails \
	  DATABASE=$<

.PHONY: ci-scan ci-targets

ci-function-%: FORCE
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff_ci/$*

ci-early-lcu_channel: build/lcu_channel/scan.odb
	$(SIGNOFF) run signoff/lcu_channel.toml --early build/lcu_channel/scan.odb -j $(THREADS) \
	  --out build/signoff_ci/lcu_channel.early

# The top is judged with the partition's early timing views, from its placement.
ci-early-lcu_top: build/lcu_top/synth.v $(ABSTRACT)/early.done
	$(SIGNOFF) run signoff/lcu_top.toml --early build/lcu_top/synth.v -j $(THREADS) -D partition_views=$(ABSTRACT)/early \
	  --out build/signoff_ci/lcu_top.early

.PHONY: ci-early-lcu_channel ci-early-lcu_top

# ----------------------------------------------------------------------------
# Whole sign-off
# ----------------------------------------------------------------------------
# Both levels are built to GDS and judged by the sign-off command with
# --record, and then by the project's own checks on the routed levels. Every
# step runs even after one fails, and the target fails when any of them did.
SIGNOFF_JOBS ?= 6

signoff: lcu_channel-final abstract lcu_top-final lcu_top-feed-points
	@status=0; \
	$(SIGNOFF) run signoff/lcu_channel.toml --record -j $(SIGNOFF_JOBS) --out build/signoff/lcu_channel || status=1; \
	$(SIGNOFF) run signoff/lcu_top.toml --record -j $(SIGNOFF_JOBS) --out build/signoff/lcu_top || status=1; \
	$(MAKE) -k scan-shift-lcu_channel scan-shift-lcu_top targets-lcu_channel targets-lcu_top \
	  chip-rules-lcu_channel chip-rules-lcu_top flat-timing ir-total || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Every view comes from the final database of its level. Each timing view is
# written in a session of its own corner, and each mode's constraints are
# written back resolved, so that they read without the sign-off helper. The
# kit's extraction rules hold one RC corner, so the final extraction serves
# the SPEF of every corner.
HANDOFF         = build/handoff
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES   = func shift

define handoff_rules
$(HANDOFF)/$(1)/lef.stamp: build/$(1)/final.stamp FORCE
	$$(call stamp,$$< $(FLOW_COMMON) flow/handoff/lef.tcl flow/lcu_top/tracks.tcl)

$(HANDOFF)/$(1)/$(1).lef: $(HANDOFF)/$(1)/lef.stamp build/$(1)/final.odb
	LEVEL=$(1) BUILD=build/$(1) OUT=$$@ $(OPENROAD) -log $(HANDOFF)/$(1)/lef.log flow/handoff/lef.tcl

$(HANDOFF)/$(1)/timing.stamp: build/$(1)/final.stamp FORCE
	$$(call stamp,$$< $(FLOW_COMMON) flow/handoff/timing.tcl flow/sdc/$(1).func.sdc)

$(HANDOFF)/$(1)/$(1)_%.lib: $(HANDOFF)/$(1)/timing.stamp build/$(1)/final.odb
	LEVEL=$(1) BUILD=build/$(1) CORNERS=$$* OUT=$$@ \
	  $(OPENROAD) -log $(HANDOFF)/$(1)/timing_$$*.log flow/handoff/timing.tcl

$(HANDOFF)/$(1)/sdc.stamp: build/$(1)/final.stamp FORCE
	$$(call stamp,$$< $(FLOW_COMMON) flow/handoff/sdc.tcl $$(wildcard flow/sdc/$(1).*.sdc),$(HANDOFF_CORNERS))

$(HANDOFF)/$(1)/$(1).%.sdc: $(HANDOFF)/$(1)/sdc.stamp build/$(1)/final.odb
	LEVEL=$(1) BUILD=build/$(1) CORNERS="$(HANDOFF_CORNERS)" MODE=$$* OUT=$$@ \
	  $(OPENROAD) -log $(HANDOFF)/$(1)/sdc_$$*.log flow/handoff/sdc.tcl

$(HANDOFF)/$(1)/$(1).gds: build/$(1)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).def $(HANDOFF)/$(1)/$(1).scan_chains.txt: \
    $(HANDOFF)/$(1)/$(1).%: build/$(1)/final.odb
	@mkdir -p $$(@D)
	cp $$(if $$(filter scan_chains.txt,$$*),build/$(1)/scan_chains.txt,build/$(1)/final.$$*) $$@

$(HANDOFF)/$(1)/$(1)_%.spef: build/$(1)/final.odb
	@mkdir -p $$(@D)
	cp build/$(1)/final.spef $$@

HANDOFF_VIEWS_$(1) = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v .def .scan_chains.txt \
  $(foreach c,$(HANDOFF_CORNERS),_$(c).lib _$(c).spef) $(foreach m,$(HANDOFF_MODES),.$(m).sdc))

handoff-$(1): $$(HANDOFF_VIEWS_$(1))
.PHONY: handoff-$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))

handoff: $(foreach level,$(LEVELS),$(HANDOFF_VIEWS_$(level))) $(HANDOFF)/chip_rules.rpt

# ----------------------------------------------------------------------------
# Rule report of the hand-off
# ----------------------------------------------------------------------------
# chip_rules.tcl fails on any violation, so its status is not the verdict
# here. The report fails only when a level's count could not be made.
$(HANDOFF)/rules.stamp: $(foreach level,$(LEVELS),build/$(level)/final.stamp) FORCE
	$(call stamp,$(filter-out FORCE,$^) $(FLOW_COMMON) checks/chip_rules.tcl flow/handoff/rules.py \
	  flow/lcu_top/tracks.tcl $(foreach level,$(LEVELS),flow/sdc/$(level).func.sdc))

$(HANDOFF)/chip_rules.rpt: $(HANDOFF)/rules.stamp $(foreach level,$(LEVELS),build/$(level)/final.odb)
	@mkdir -p $(HANDOFF)/rules
	@for level in $(LEVELS); do \
	  rm -f $(HANDOFF)/rules/$$level.rpt; \
	  LEVEL=$$level BUILD=build/$$level DATABASE=build/$$level/final.odb REPORT=$(HANDOFF)/rules/$$level.rpt \
	    $(OPENROAD) -log $(HANDOFF)/rules/$$level.log checks/chip_rules.tcl > /dev/null 2>&1; \
	  echo "chip rules of $$level ended with status $$?"; \
	done
	python3 flow/handoff/rules.py --out $@ \
	  $(foreach level,$(LEVELS),--level $(level) $(HANDOFF)/rules/$(level).rpt "$(RULE_FAULTS_$(level))")

handoff-rules: $(HANDOFF)/chip_rules.rpt

# ----------------------------------------------------------------------------
# Read-back of the hand-off views
# ----------------------------------------------------------------------------
# The partition's LEF and Liberty are linked with the top's netlist, and the
# top's LEF and Liberty are held against its ports. Each written SDC is read
# in plain OpenSTA with the netlist and the SPEF of every corner, and each GDS
# is streamed for its layer list. Every read-back runs, and the target fails
# when any of them did.
handoff-check: $(foreach level,$(LEVELS),$(HANDOFF_VIEWS_$(level)))
	@mkdir -p $(HANDOFF)/check
	@status=0; \
	HANDOFF=$(HANDOFF) $(OPENROAD) -log $(HANDOFF)/check/views.log flow/handoff/check_views.tcl > /dev/null 2>&1 \
	  || { echo "check_views: FAIL, see $(HANDOFF)/check/views.log"; status=1; }; \
	grep "^check_views:" $(HANDOFF)/check/views.log; \
	$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES), \
	  LEVEL=$(level) MODE=$(mode) HANDOFF=$(HANDOFF) sta -no_init -no_splash -threads $(THREADS) -exit \
	    flow/handoff/check_sdc.tcl > $(HANDOFF)/check/sdc_$(level).$(mode).log 2>&1 \
	    || { echo "check_sdc: FAIL $(level) $(mode), see $(HANDOFF)/check/sdc_$(level).$(mode).log"; status=1; }; \
	  grep "^check_sdc: [A-Z]" $(HANDOFF)/check/sdc_$(level).$(mode).log; ) \
	  klayout -zz -r flow/handoff/gds_layers.py -rd gds=$(HANDOFF)/$(level)/$(level).gds -rd cell=$(level) \
	    -rd blocks="$(BLACKBOXES_$(level))" -rd out=$(HANDOFF)/check/$(level).layers.txt || status=1; ) \
	if [ $$status = 0 ]; then echo "handoff-check: PASS"; else echo "handoff-check: FAIL"; fi; \
	exit $$status

# The fault case breaks the partition's LEF, puts the project's own func SDC,
# which sources the sign-off helper, in place of the written one, and gives
# the top the partition's GDS. Each read-back must fail on its fault.
HANDOFF_CASE = build/handoff_case

handoff-check-fails: $(foreach level,$(LEVELS),$(HANDOFF_VIEWS_$(level)))
	python3 tests/cases/handoff_faults.py $(HANDOFF) $(HANDOFF_CASE)
	@if HANDOFF=$(HANDOFF_CASE) $(OPENROAD) -log $(HANDOFF_CASE)/views.log flow/handoff/check_views.tcl > /dev/null 2>&1; then \
	  echo "check_views passed a partition LEF without a pin"; exit 1; \
	fi
	@grep -m 1 "ERROR\|FAIL" $(HANDOFF_CASE)/views.log
	@if LEVEL=lcu_channel MODE=func HANDOFF=$(HANDOFF_CASE) sta -no_init -no_splash -exit flow/handoff/check_sdc.tcl \
	    > $(HANDOFF_CASE)/sdc.log 2>&1; then \
	  echo "check_sdc passed an SDC that sources the sign-off helper"; exit 1; \
	fi
	@grep "depends on the sign-off helper" $(HANDOFF_CASE)/sdc.log
	@if klayout -zz -r flow/handoff/gds_layers.py -rd gds=$(HANDOFF_CASE)/lcu_top/lcu_top.gds -rd cell=lcu_top \
	    -rd blocks="$(BLACKBOXES_lcu_top)" -rd out=$(HANDOFF_CASE)/layers.txt > $(HANDOFF_CASE)/gds.log 2>&1; then \
	  echo "gds_layers passed the partition's GDS as the top's"; exit 1; \
	fi
	@tail -n 1 $(HANDOFF_CASE)/gds.log
	@echo "every read-back failed its fault, as it must"

.PHONY: signoff handoff handoff-rules handoff-check handoff-check-fails

# ----------------------------------------------------------------------------
# Protocol models
# ----------------------------------------------------------------------------
-include model/model.mk
include checks/checks.mk
include checks/links.mk
include checks/targets.mk
include checks/flat.mk

FORCE:
