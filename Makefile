# Biberach-SUT implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

export FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
THREADS := 4
CPUS ?=

BUILD := build
LEVELS := sut_port biberach_sut
STAGES := synth floorplan pdn gplace place
RUN := $(if $(CPUS),taskset -c $(CPUS))
YOSYS := $(RUN) yosys -q
OPENROAD := $(RUN) openroad -exit -no_init -threads $(THREADS)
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
$(1)_sdc := constraints/$(1).func.sdc constraints/$(1).shift.sdc

$$($(1)_dir)/synth.stamp: designs/$(1).json $$($(1)_rtl) flow/synth.tcl $$($(1)_settings) FORCE
	$$(stamp)
$$($(1)_dir)/1_synth.v: $$($(1)_dir)/synth.stamp
	@echo "synth: $(1)"
	LEVEL=$(1) $(YOSYS) -l $$($(1)_dir)/logs/1_synth.log -c flow/synth.tcl | $(PROGRESS)

$$($(1)_dir)/floorplan.stamp: $$($(1)_dir)/synth.stamp flow/floorplan.tcl flow/$(1).macros.tcl $$($(1)_settings) $$($(1)_views) FORCE
	$$(stamp)
$$($(1)_dir)/2_floorplan.odb: $$($(1)_dir)/floorplan.stamp | $$($(1)_dir)/1_synth.v
	LEVEL=$(1) $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $$($(1)_dir)/logs/2_floorplan.log | $(PROGRESS)

$$($(1)_dir)/pdn.stamp: $$($(1)_dir)/floorplan.stamp flow/pdn.tcl $$($(1)_settings) FORCE
	$$(stamp)
$$($(1)_dir)/3_pdn.odb: $$($(1)_dir)/pdn.stamp | $$($(1)_dir)/2_floorplan.odb
	LEVEL=$(1) $(OPENROAD) flow/pdn.tcl 2>&1 | tee $$($(1)_dir)/logs/3_pdn.log | $(PROGRESS)

$$($(1)_dir)/gplace.stamp: $$($(1)_dir)/pdn.stamp flow/gplace.tcl flow/scan.tcl $$($(1)_sdc) $$($(1)_settings) FORCE
	$$(stamp)
$$($(1)_dir)/4_1_gplace.odb: $$($(1)_dir)/gplace.stamp | $$($(1)_dir)/3_pdn.odb
	LEVEL=$(1) $(OPENROAD) flow/gplace.tcl 2>&1 | tee $$($(1)_dir)/logs/4_1_gplace.log | $(PROGRESS)

$$($(1)_dir)/place.stamp: $$($(1)_dir)/gplace.stamp flow/place.tcl flow/report.tcl $$($(1)_sdc) $$($(1)_settings) FORCE
	$$(stamp)
$$($(1)_dir)/4_place.odb: $$($(1)_dir)/place.stamp | $$($(1)_dir)/4_1_gplace.odb
	LEVEL=$(1) $(OPENROAD) flow/place.tcl 2>&1 | tee $$($(1)_dir)/logs/4_place.log | $(PROGRESS)
	@cat $$($(1)_dir)/reports/place_summary.txt

$(1)-synth: $$($(1)_dir)/1_synth.v
$(1)-floorplan: $$($(1)_dir)/2_floorplan.odb
$(1)-pdn: $$($(1)_dir)/3_pdn.odb
$(1)-gplace: $$($(1)_dir)/4_1_gplace.odb
$(1)-place: $$($(1)_dir)/4_place.odb
$(1): $(1)-place
endef

# The top level places each partition from its abstract and timing views
biberach_sut_views := $(BUILD)/sut_port/abstract.stamp
$(foreach level,$(LEVELS),$(eval $(call level_stages,$(level))))

# Partition views, one corner in each session
$(BUILD)/sut_port/abstract.stamp: $(BUILD)/sut_port/place.stamp flow/abstract.tcl $(sut_port_sdc) $(sut_port_settings) FORCE
	$(stamp)
$(BUILD)/sut_port/sut_port.lef: $(BUILD)/sut_port/abstract.stamp | $(BUILD)/sut_port/4_place.odb
	for corner in SS TT FF; do \
	  LEVEL=sut_port CORNER=$$corner $(OPENROAD) flow/abstract.tcl 2>&1 | tee $(BUILD)/sut_port/logs/abstract_$$corner.log | $(PROGRESS); \
	done
.PHONY: sut_port-abstract
sut_port-abstract: $(BUILD)/sut_port/sut_port.lef
$(BUILD)/biberach_sut/2_floorplan.odb: | $(BUILD)/sut_port/sut_port.lef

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

# Bench under sign-off, then the partition's flow and the early checks
ci:
	signoff run signoff/biberach_sut.toml --only lock,design,bench --out $(BUILD)/signoff/ci-bench
	$(MAKE) xcheck xcheck-test
	$(MAKE) ci-flow

clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS))

# Four-state reset check of the top level in Icarus, and its test
xcheck:
	$(RUN) scripts/reset_xcheck.sh

xcheck-test:
	$(RUN) tests/reset_xcheck_test.sh
