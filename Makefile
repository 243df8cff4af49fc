# Biberach-SUT implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

export FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
THREADS := 4
LATE_THREADS := 8
CPUS ?=

BUILD := build
LEVELS := sut_port biberach_sut
STAGES := synth floorplan pdn gplace place cts grt route eco final
RUN := $(if $(CPUS),taskset -c $(CPUS))
YOSYS := $(RUN) yosys -q
OPENROAD := $(RUN) openroad -exit -no_init -threads $(THREADS)
OPENROAD_LATE := $(RUN) openroad -exit -no_init -threads $(LATE_THREADS)
PROGRESS := { grep --line-buffered -E '^[a-z]+: |ERROR|^Error' || true; }

.PHONY: all model check test ci ci-flow clean xcheck xcheck-test FORCE $(LEVELS) $(foreach level,$(LEVELS),$(addprefix $(level)-,$(STAGES)))
all: $(LEVELS)

model:
	command -v rumur >/dev/null || { apt-get update -q && apt-get install -y -q rumur; }
	$(MAKE) -C model

# Rewrite a stamp only when the hash of its inputs changes, so that a stage
# redoes itself when their content changes and not their dates
define stamp
	@mkdir -p $(@D)/logs $(@D)/reports
	@cat $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

# Stages of one level: synthesis, floorplan, grid, global placement with scan
# stitching, and placement with repair
define level_stages
$(1)_dir := $(BUILD)/$(1)
$(1)_rtl := $$(shell $(PYTHON) -c 'import glob, json; print(" ".join(sorted(glob.glob(name)) if "*" in name else name for name in json.load(open("designs/$(1).json"))["files"]))')
$(1)_settings := flow/common.tcl flow/$(1).tcl
$(1)_sdc := constraints/$(1).func.sdc constraints/$(1).shift.sdc $(wildcard constraints/$(1)_trunk.tcl)

$$($(1)_dir)/synth.stamp: designs/$(1).json $$($(1)_rtl) flow/synth.tcl $$($(1)_settings) FORCE
	$$(stamp)
$$($(1)_dir)/1_synth.v: $$($(1)_dir)/synth.stamp
	@echo "synth: $(1)"
	LEVEL=$(1) $(YOSYS) -l $$($(1)_dir)/logs/1_synth.log -c flow/synth.tcl | $(PROGRESS)

$$($(1)_dir)/floorplan.stamp: $$($(1)_dir)/synth.stamp flow/floorplan.tcl flow/$(1).macros.tcl $$($(1)_settings) $$($(1)_views) FORCE
	$$(stamp)
$$($(1)_dir)/2_floorplan.odb: $$($(1)_dir)/floorplan.stamp | $$($(1)_dir)/1_synth.v
	LEVEL=$(1) $$($(1)_early) $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $$($(1)_dir)/logs/2_floorplan.log | $(PROGRESS)

$$($(1)_dir)/pdn.stamp: $$($(1)_dir)/floorplan.stamp flow/pdn.tcl $$($(1)_settings) FORCE
	$$(stamp)
$$($(1)_dir)/3_pdn.odb: $$($(1)_dir)/pdn.stamp | $$($(1)_dir)/2_floorplan.odb
	LEVEL=$(1) $$($(1)_early) $(OPENROAD) flow/pdn.tcl 2>&1 | tee $$($(1)_dir)/logs/3_pdn.log | $(PROGRESS)

$$($(1)_dir)/gplace.stamp: $$($(1)_dir)/pdn.stamp flow/gplace.tcl flow/scan.tcl flow/clocks.tcl $$($(1)_sdc) $$($(1)_settings) $$($(1)_timing_views) FORCE
	$$(stamp)
$$($(1)_dir)/4_1_gplace.odb: $$($(1)_dir)/gplace.stamp | $$($(1)_dir)/3_pdn.odb
	LEVEL=$(1) $$($(1)_early) $(OPENROAD) flow/gplace.tcl 2>&1 | tee $$($(1)_dir)/logs/4_1_gplace.log | $(PROGRESS)

$$($(1)_dir)/place.stamp: $$($(1)_dir)/gplace.stamp flow/place.tcl flow/report.tcl $$($(1)_sdc) $$($(1)_settings) $$($(1)_timing_views) FORCE
	$$(stamp)
$$($(1)_dir)/4_place.odb: $$($(1)_dir)/place.stamp | $$($(1)_dir)/4_1_gplace.odb
	LEVEL=$(1) $$($(1)_early) $(OPENROAD) flow/place.tcl 2>&1 | tee $$($(1)_dir)/logs/4_place.log | $(PROGRESS)
	@cat $$($(1)_dir)/reports/place_summary.txt

$$($(1)_dir)/cts.stamp: $$($(1)_dir)/place.stamp flow/cts.tcl flow/hold_shift.tcl flow/clocks.tcl flow/clock_trunk.tcl flow/scan_reorder.tcl flow/report.tcl flow/stage_reports.tcl flow/closing.tcl $$($(1)_sdc) $$($(1)_settings) FORCE
	@mkdir -p $$(@D)/logs $$(@D)/reports
	@{ cat $$(filter-out FORCE,$$^); echo "shift hold sessions: $$($(1)_shift_hold_sessions)"; } | sha256sum > $$@.new
	@if cmp -s $$@ $$@.new; then rm $$@.new; else mv $$@.new $$@; echo "$$@: inputs changed"; fi
$$($(1)_dir)/5_cts.odb: $$($(1)_dir)/cts.stamp | $$($(1)_dir)/4_place.odb
	LEVEL=$(1) $$($(1)_early) $(OPENROAD_LATE) flow/cts.tcl 2>&1 | tee $$($(1)_dir)/logs/5_cts.log | $(PROGRESS)
	for corners in $$($(1)_shift_hold_sessions); do \
	  LEVEL=$(1) CORNERS="$$$${corners//+/ }" $$($(1)_early) $(OPENROAD_LATE) flow/hold_shift.tcl 2>&1 \
	    | tee $$($(1)_dir)/logs/5_cts_shift_$$$${corners//+/_}.log | $(PROGRESS); \
	done
	@cat $$($(1)_dir)/reports/cts_summary.txt $$($(1)_dir)/reports/cts_hold.txt

$$($(1)_dir)/grt.stamp: $$($(1)_dir)/cts.stamp $$($(1)_grt) flow/report.tcl flow/stage_reports.tcl flow/closing.tcl $$($(1)_sdc) $$($(1)_settings) FORCE
	$$(stamp)
$$($(1)_dir)/5_1_grt.odb: $$($(1)_dir)/grt.stamp | $$($(1)_dir)/5_cts.odb
	LEVEL=$(1) $$($(1)_early) $(OPENROAD_LATE) $$($(1)_grt) 2>&1 | tee $$($(1)_dir)/logs/5_1_grt.log | $(PROGRESS)
	@cat $$($(1)_dir)/reports/grt_summary.txt $$($(1)_dir)/reports/grt_hold.txt

$$($(1)_dir)/route.stamp: $$($(1)_dir)/grt.stamp flow/route.tcl flow/closing.tcl $$($(1)_settings) FORCE
	$$(stamp)
$$($(1)_dir)/5_2_route.odb: $$($(1)_dir)/route.stamp | $$($(1)_dir)/5_1_grt.odb
	LEVEL=$(1) $$($(1)_early) $(OPENROAD_LATE) flow/route.tcl 2>&1 | tee $$($(1)_dir)/logs/5_2_route.log | $(PROGRESS)

$$($(1)_dir)/eco.stamp: $$($(1)_dir)/route.stamp flow/eco.sh flow/eco.tcl flow/eco_route.tcl flow/extract.tcl flow/report.tcl flow/stage_reports.tcl flow/closing.tcl $$($(1)_sdc) $$($(1)_settings) $$($(1)_final_views) FORCE
	@mkdir -p $$(@D)/logs $$(@D)/reports
	@{ cat $$(filter-out FORCE,$$^); echo "sessions: $$($(1)_eco_sessions) route: $$($(1)_eco_route)"; } | sha256sum > $$@.new
	@if cmp -s $$@ $$@.new; then rm $$@.new; else mv $$@.new $$@; echo "$$@: inputs changed"; fi
$$($(1)_dir)/5_3_eco.odb: $$($(1)_dir)/eco.stamp | $$($(1)_dir)/5_2_route.odb
	LEVEL=$(1) SESSIONS="$$($(1)_eco_sessions)" ECO_ROUTE=$$($(1)_eco_route) OPENROAD="$(OPENROAD_LATE)" flow/eco.sh

$$($(1)_dir)/final.stamp: $$($(1)_dir)/eco.stamp flow/finish.tcl flow/extract.tcl flow/final_report.tcl flow/report.tcl flow/stage_reports.tcl flow/closing.tcl $$($(1)_sdc) $$($(1)_settings) $$($(1)_gds_inputs) FORCE
	$$(stamp)
$$($(1)_dir)/6_final.odb: $$($(1)_dir)/final.stamp | $$($(1)_dir)/5_3_eco.odb
	LEVEL=$(1) $(OPENROAD_LATE) flow/finish.tcl 2>&1 | tee $$($(1)_dir)/logs/6_final.log | $(PROGRESS)
	LEVEL=$(1) INPUT=6_final.odb SPEF=6_final.spef $(OPENROAD_LATE) flow/extract.tcl 2>&1 | tee $$($(1)_dir)/logs/6_extract.log | $(PROGRESS)
	LEVEL=$(1) $(OPENROAD_LATE) flow/final_report.tcl 2>&1 | tee $$($(1)_dir)/logs/6_report.log | $(PROGRESS)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $$($(1)_dir)/klayout.lyt --reference-dir $$($(1)_dir) --lef-files $(KIT_LEFS) $$($(1)_lefs)
	cd $$($(1)_dir) && GDS_ALLOW_EMPTY='fake.*' $(RUN) klayout -zz -rd design_name=$(1) -rd in_def=6_final.def \
	  -rd in_files="$(KIT_GDS) $$($(1)_gds)" -rd seal_file= -rd out_file=6_final.gds -rd tech_file=klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > logs/6_gds.log 2>&1 || { tail -20 logs/6_gds.log; exit 1; }
	@echo "gds: wrote $$($(1)_dir)/6_final.gds"
	@cat $$($(1)_dir)/reports/final_summary.txt $$($(1)_dir)/reports/final_hold.txt

$(1)-synth: $$($(1)_dir)/1_synth.v
$(1)-floorplan: $$($(1)_dir)/2_floorplan.odb
$(1)-pdn: $$($(1)_dir)/3_pdn.odb
$(1)-gplace: $$($(1)_dir)/4_1_gplace.odb
$(1)-place: $$($(1)_dir)/4_place.odb
$(1)-cts: $$($(1)_dir)/5_cts.odb
$(1)-grt: $$($(1)_dir)/5_1_grt.odb
$(1)-route: $$($(1)_dir)/5_2_route.odb
$(1)-eco: $$($(1)_dir)/5_3_eco.odb
$(1)-final: $$($(1)_dir)/6_final.odb
$(1): $(1)-final
endef

# Kit views for streaming, and each level's own macros. The top level places
# each partition from its abstract and timing views and streams its GDS.
PYTHON_EXE ?= python3
KIT := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach flavour,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
KIT_GDS := $(foreach flavour,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
sut_port_lefs := $(KIT)/lef/fakeram_256x128.lef
biberach_sut_lefs := $(KIT)/lef/fakeregfile_128x64.lef $(abspath $(BUILD)/sut_port/sut_port.lef)
biberach_sut_gds := $(abspath $(BUILD)/sut_port/6_final.gds)
biberach_sut_gds_inputs := $(BUILD)/sut_port/final.stamp

# The top is placed and routed on the views of the partition's global route
# and repaired on its final views, so that both levels route at once
early_views := $(BUILD)/sut_port/early
# Shift-mode hold repair after the tree, one session for each entry
sut_port_shift_hold_sessions := SS FF
biberach_sut_shift_hold_sessions := SS FF
# ECO sessions on the routed database, MODE:CORNERS each: clock-pin slew
# at TT by SLVT drivers and buffers, slew by SLVT
# swaps (and at the top by buffers and sizing), setup by threshold-voltage
# swaps, and hold in each mode. Hold sessions take one corner each: with
# two loaded, a generated clock's latency mixes them, and the partition's
# func session at both corners read
# -61.1 ps at queue_rd_en against clk_tx_queue, where FF alone reads
# +149.6 ps. The top's MAC clocks also take each corner's arrival so. The
# func session at SS writes the setup slack that the later sessions read,
# so it comes first among them. With none
# (LEVEL_eco_sessions= on the command line), the routed database goes on
# as it is.
sut_port_eco_sessions := clock:TT slew:SS setup:SS+FF func:SS func:FF shift:SS shift:FF
biberach_sut_eco_sessions := clock:TT slew:SS func:SS func:FF shift:SS shift:FF setup:SS+FF
# The ECO's route: the changed nets, or every wire (see flow/eco.sh)
sut_port_eco_route := every
biberach_sut_eco_route := every

# The top repairs after global routing without the router's incremental mode
sut_port_grt := flow/grt.tcl
biberach_sut_grt := flow/biberach_sut.grt.tcl
biberach_sut_early := PARTITION_VIEWS=$(early_views) PARTITION_ARRIVAL=$(early_views)/sut_port_arrival.tcl
biberach_sut_views := $(early_views)/sut_port.lef
biberach_sut_timing_views := $(foreach corner,SS TT FF,$(early_views)/sut_port_$(corner).lib) $(early_views)/sut_port_arrival.tcl
biberach_sut_final_views := $(foreach corner,SS TT FF,$(BUILD)/sut_port/sut_port_$(corner).lib) constraints/sut_port_arrival.tcl
$(foreach level,$(LEVELS),$(eval $(call level_stages,$(level))))

# Partition views, one corner in each session
$(BUILD)/sut_port/abstract.stamp: $(BUILD)/sut_port/final.stamp flow/abstract.tcl $(sut_port_sdc) flow/closing.tcl $(sut_port_settings) FORCE
	$(stamp)
$(BUILD)/sut_port/sut_port.lef: $(BUILD)/sut_port/abstract.stamp | $(BUILD)/sut_port/6_final.odb
	for corner in SS TT FF; do \
	  LEVEL=sut_port CORNER=$$corner $(OPENROAD_LATE) flow/abstract.tcl 2>&1 | tee $(BUILD)/sut_port/logs/abstract_$$corner.log | $(PROGRESS); \
	done
	{ echo "# Generated by flow/abstract.tcl with the partition's views: mean clock arrival at its registers, in ps"; \
	  cat $(foreach corner,SS TT FF,$(BUILD)/sut_port/sut_port_arrival_$(corner).tcl); } > constraints/sut_port_arrival.tcl
.PHONY: sut_port-abstract
sut_port-abstract: $(BUILD)/sut_port/sut_port.lef
$(biberach_sut_final_views): $(BUILD)/sut_port/sut_port.lef ;

# Early partition views from its global route, one corner in each session
$(BUILD)/sut_port/early.stamp: $(BUILD)/sut_port/grt.stamp flow/abstract.tcl $(sut_port_sdc) flow/closing.tcl $(sut_port_settings) FORCE
	$(stamp)
$(early_views)/sut_port.lef: $(BUILD)/sut_port/early.stamp | $(BUILD)/sut_port/5_1_grt.odb
	for corner in SS TT FF; do \
	  LEVEL=sut_port CORNER=$$corner INPUT=5_1_grt.odb VIEWS=$(early_views) $(OPENROAD_LATE) flow/abstract.tcl 2>&1 | tee $(BUILD)/sut_port/logs/early_$$corner.log | $(PROGRESS); \
	done
	cat $(foreach corner,SS TT FF,$(early_views)/sut_port_arrival_$(corner).tcl) > $(early_views)/sut_port_arrival.tcl
.PHONY: sut_port-early
sut_port-early: $(early_views)/sut_port.lef
$(biberach_sut_timing_views): $(early_views)/sut_port.lef ;
$(BUILD)/biberach_sut/2_floorplan.odb: | $(early_views)/sut_port.lef

# Constraints, floorplan and scan targets of the placed designs
check: sut_port-place biberach_sut-place
	$(RUN) scripts/check_constraints.sh sut_port $(BUILD)/sut_port/4_place.odb
	$(RUN) scripts/check_constraints.sh biberach_sut $(BUILD)/biberach_sut/4_place.odb
	LEVEL=sut_port DATABASE=$(BUILD)/sut_port/4_place.odb $(OPENROAD) scripts/check_floorplan.tcl | $(PROGRESS)
	LEVEL=biberach_sut DATABASE=$(BUILD)/biberach_sut/4_place.odb $(OPENROAD) scripts/check_floorplan.tcl | $(PROGRESS)

test: sut_port-gplace
	$(RUN) tests/check_floorplan_test.sh $(BUILD)/sut_port/4_1_gplace.odb

# Continuous integration: the partition through global placement, its
# constraints before routing, and the top level's constraints on its netlist
ci-flow:
	$(MAKE) -j2 sut_port-gplace biberach_sut-synth
	$(RUN) scripts/check_constraints.sh sut_port $(BUILD)/sut_port/4_1_gplace.odb
	LEVEL=sut_port DATABASE=$(BUILD)/sut_port/4_1_gplace.odb $(OPENROAD) scripts/check_floorplan.tcl | $(PROGRESS)
	$(RUN) tests/check_floorplan_test.sh $(BUILD)/sut_port/4_1_gplace.odb
	$(RUN) signoff run signoff/sut_port.toml --early $(BUILD)/sut_port/4_1_gplace.odb -j $(THREADS)
	$(RUN) signoff run signoff/biberach_sut.toml --early $(BUILD)/biberach_sut/1_synth.v -j $(THREADS)

# Bench, coverage and mutants under sign-off, then the partition's flow and
# the early checks
CI_THREADS := 12
ci:
	signoff run signoff/biberach_sut.toml --only lock,design,bench,coverage,mutants -j $(CI_THREADS) --out $(BUILD)/signoff/ci-bench
	$(MAKE) xcheck xcheck-test check-physical-test ir-levels-test stall-class-test
	$(MAKE) ci-flow

clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS))

# Four-state reset check of the top level in Icarus, and its test
xcheck:
	$(RUN) scripts/reset_xcheck.sh

xcheck-test:
	$(RUN) tests/reset_xcheck_test.sh

# The bench's own test: faults planted in a copy of the RTL, each of which
# one bench run must catch
.PHONY: bench-test
bench-test:
	$(RUN) tests/bench_fault_test.sh

# The bench run of a class without far-end credit alone. The sign-off runs it
# inside +test=stall_port.
.PHONY: stall-class
stall-class:
	$(RUN) scripts/stall_class.sh

.PHONY: stall-class-test
stall-class-test:
	$(RUN) tests/stall_class_test.sh

# Package bump feed points of the top level's supply, for the sign-off
# command's static IR drop
signoff/biberach_sut.sources.toml: scripts/bump_sources.tcl | $(BUILD)/biberach_sut/3_pdn.odb
	DATABASE=$(BUILD)/biberach_sut/3_pdn.odb OUTPUT=$@ $(OPENROAD) scripts/bump_sources.tcl | $(PROGRESS)
.PHONY: sources
sources: signoff/biberach_sut.sources.toml

# The project's own timing checks on the sign-off command's final netlists
# and parasitics: flat timing across both levels, insertion delay and skew,
# and hold at TT
.PHONY: flat-timing clock-tree hold-tt flat-timing-test clock-tree-test hold-tt-test
flat-timing:
	THREADS=$(THREADS) $(RUN) scripts/flat_timing.sh
clock-tree:
	THREADS=$(THREADS) $(RUN) scripts/clock_tree.sh
hold-tt:
	THREADS=$(THREADS) $(RUN) scripts/hold_tt.sh
flat-timing-test:
	$(RUN) tests/flat_timing_test.sh
clock-tree-test:
	$(RUN) tests/clock_tree_test.sh
hold-tt-test:
	$(RUN) tests/hold_tt_test.sh

# Sign-off of both levels from their GDS: the sign-off command on each level,
# the partition first because the top needs its verdict, then the project's
# own scripts. Every check runs, and the target fails if any of them failed.
SIGNOFF_CHECKS := xcheck stall-class scan-shift flat-timing clock-tree hold-tt check-physical ir-levels
.PHONY: signoff
signoff: sut_port-final biberach_sut-final
	status=0; \
	$(RUN) signoff run signoff/sut_port.toml -j $(LATE_THREADS) || status=1; \
	$(RUN) signoff run signoff/biberach_sut.toml -j $(LATE_THREADS) || status=1; \
	for check in $(SIGNOFF_CHECKS); do $(MAKE) $$check || status=1; done; \
	exit $$status

# Scan shift through every chain of the final databases, at each level and
# flat, and its test on a chain broken on purpose
.PHONY: scan-shift scan-shift-test
scan-shift:
	$(RUN) scripts/scan_shift.sh $(BUILD)/sut_port/6_final.odb $(BUILD)/biberach_sut/6_final.odb
scan-shift-test:
	$(RUN) tests/scan_shift_test.sh $(BUILD)/sut_port/4_place.odb

# Outline, utilization, channels, hold-buffer and SLVT shares of the final
# databases, and the IR drop of the partitions summed across both levels
.PHONY: check-physical check-physical-test ir-levels ir-levels-test
check-physical:
	$(RUN) scripts/check_physical.sh sut_port $(BUILD)/sut_port/6_final.odb
	$(RUN) scripts/check_physical.sh biberach_sut $(BUILD)/biberach_sut/6_final.odb
check-physical-test:
	$(RUN) tests/check_physical_test.sh
ir-levels:
	$(PYTHON) scripts/ir_levels.py
ir-levels-test:
	tests/ir_levels_test.sh
