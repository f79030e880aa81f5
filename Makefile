# ==============================================================================
# Makefile
# Flow, sign-off and CI targets of Parisite-CEQ
# ==============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:

BLOCK       ?= ceq_part
NUM_THREADS ?= 8
FLOW_HOME   ?= /opt/orfs/flow
export FLOW_HOME NUM_THREADS
export TMPDIR := /tmp

OPENROAD := openroad -no_init -no_splash -exit -threads $(NUM_THREADS)
YOSYS    := yosys -c
FLOW_LIB := $(wildcard flow/lib/*.tcl)

# ------------------------------------------------------------------------------
# Blocks
# ------------------------------------------------------------------------------

ceq_part_DESIGN ?= designs/ceq_part.json
ceq_part_SDC    := constraints/ceq_part_func.sdc constraints/ceq_part_shift.sdc
ceq_part_HARD   :=
ceq_part_PLAN   := 26000

ceq_top_DESIGN  ?= designs/ceq_top.json
ceq_top_SDC     := constraints/ceq_top_func.sdc constraints/ceq_top_shift.sdc
ceq_top_HARD    := ceq_part
ceq_top_PLAN    := 14000

KIT_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
KIT_LEFS    := $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef \
               $(foreach vt,L R SL,$(KIT_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(foreach macro,fakeram_256x64 fakeram7_256x32 fakeregfile_64x64 fakeregfile_128x64,$(KIT_LEF_DIR)/$(macro).lef)

CLOCK_PERIOD_PS := 943
CORNERS         := SS TT FF

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
abstracts    = $(foreach hard,$(1),build/$(hard)/abstract/$(hard).lef $(foreach corner,$(CORNERS),build/$(hard)/abstract/$(hard)_$(corner).lib))

# A stage runs again only when the content of its inputs changes. Its
# signature file is rewritten only then, so its date tells make. Every
# stage of a level reads its hardened blocks' views, whose Liberty can
# change while the floorplan database does not.
define signature
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(1)); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$@: inputs changed"; fi
endef

# run_steps(targets): makes each target in turn, counting passed and failed
# ones in the shell variables of the recipe, without stopping at a failure
define run_steps
for step in $(1); do \
		echo "=== $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done;
endef

# run(log, command)
define run
	@echo "$(2)"
	@$(2) > $(1) 2>&1 || { tail -40 $(1); echo "FAILED: see $(1)"; exit 1; }
endef

define block_rules

build/$(1)/synth.sig: FORCE
	$$(call signature,$$($(1)_DESIGN) $$(call design_files,$$($(1)_DESIGN)) flow/synth.tcl flow/lib/kit.tcl,period=$(CLOCK_PERIOD_PS) hard=$$($(1)_HARD) plan=$$($(1)_PLAN))

build/$(1)/synth.v: build/$(1)/synth.sig
	$$(call run,build/$(1)/synth.log,env BLOCK=$(1) OUT=build/$(1) DESIGN_JSON=$$($(1)_DESIGN) CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) HARD_BLOCKS="$$($(1)_HARD)" PLANNED_CELLS=$$($(1)_PLAN) $(YOSYS) flow/synth.tcl)
	@cat build/$(1)/synth_cells.txt

build/$(1)/floorplan.sig: build/$(1)/synth.v $$(call abstracts,$$($(1)_HARD)) FORCE
	$$(call signature,build/$(1)/synth.v $$(call abstracts,$$($(1)_HARD)) $$($(1)_SDC) $(FLOW_LIB) $$(wildcard flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl flow/$(1)/pdn.tcl),threads=$(NUM_THREADS))

build/$(1)/floorplan.odb: build/$(1)/floorplan.sig
	$$(call run,build/$(1)/floorplan.log,env BLOCK=$(1) OUT=build/$(1) $(OPENROAD) flow/$(1)/floorplan.tcl)

build/$(1)/place.sig: build/$(1)/floorplan.odb FORCE
	$$(call signature,build/$(1)/floorplan.odb $$(call abstracts,$$($(1)_HARD)) $$($(1)_SDC) $(FLOW_LIB) flow/$(1)/setup.tcl flow/$(1)/place.tcl,threads=$(NUM_THREADS))

build/$(1)/place.odb: build/$(1)/place.sig
	$$(call run,build/$(1)/place.log,env BLOCK=$(1) OUT=build/$(1) $(OPENROAD) flow/$(1)/place.tcl)

build/$(1)/scan.sig: build/$(1)/place.odb FORCE
	$$(call signature,build/$(1)/place.odb $$(call abstracts,$$($(1)_HARD)) $$($(1)_SDC) $(FLOW_LIB) flow/$(1)/setup.tcl flow/$(1)/scan.tcl,threads=$(NUM_THREADS))

build/$(1)/scan.odb: build/$(1)/scan.sig
	$$(call run,build/$(1)/scan.log,env BLOCK=$(1) OUT=build/$(1) $(OPENROAD) flow/$(1)/scan.tcl)

build/$(1)/clock.sig: build/$(1)/scan.odb FORCE
	$$(call signature,build/$(1)/scan.odb $$(call abstracts,$$($(1)_HARD)) $$($(1)_SDC) $(FLOW_LIB) flow/$(1)/setup.tcl flow/$(1)/clock.tcl,threads=$(NUM_THREADS))

build/$(1)/clock.odb: build/$(1)/clock.sig
	$$(call run,build/$(1)/clock.log,env BLOCK=$(1) OUT=build/$(1) $(OPENROAD) flow/$(1)/clock.tcl)

build/$(1)/groute.sig: build/$(1)/clock.odb FORCE
	$$(call signature,build/$(1)/clock.odb $$(call abstracts,$$($(1)_HARD)) $$($(1)_SDC) $(FLOW_LIB) flow/$(1)/setup.tcl flow/$(1)/groute.tcl,threads=$(NUM_THREADS))

build/$(1)/groute.odb: build/$(1)/groute.sig
	$$(call run,build/$(1)/groute.log,env BLOCK=$(1) OUT=build/$(1) $(OPENROAD) flow/$(1)/groute.tcl)

build/$(1)/route.sig: build/$(1)/groute.odb FORCE
	$$(call signature,build/$(1)/groute.odb $$(call abstracts,$$($(1)_HARD)) $$($(1)_SDC) $(FLOW_LIB) flow/$(1)/setup.tcl flow/$(1)/route.tcl,threads=$(NUM_THREADS))

build/$(1)/route.odb: build/$(1)/route.sig
	$$(call run,build/$(1)/route.log,env BLOCK=$(1) OUT=build/$(1) $(OPENROAD) flow/$(1)/route.tcl)

build/$(1)/eco.sig: build/$(1)/route.odb FORCE
	$$(call signature,build/$(1)/route.odb $$(call abstracts,$$($(1)_HARD)) $$($(1)_SDC) $(FLOW_LIB) flow/$(1)/setup.tcl flow/$(1)/eco.tcl,threads=$(NUM_THREADS))

build/$(1)/eco_swaps.tcl: build/$(1)/eco.sig
	$$(call run,build/$(1)/eco.log,env BLOCK=$(1) OUT=build/$(1) $(OPENROAD) flow/$(1)/eco.tcl)

build/$(1)/final.sig: build/$(1)/eco_swaps.tcl FORCE
	$$(call signature,build/$(1)/route.odb build/$(1)/eco_swaps.tcl $$(call abstracts,$$($(1)_HARD)) $$($(1)_SDC) $(FLOW_LIB) flow/$(1)/setup.tcl flow/$(1)/final.tcl,threads=$(NUM_THREADS))

build/$(1)/final.odb: build/$(1)/final.sig
	$$(call run,build/$(1)/final.log,env BLOCK=$(1) OUT=build/$(1) $(OPENROAD) flow/$(1)/final.tcl)

# The DEF comes from the saved database in a session of its own, as the
# sign-off's own export does
build/$(1)/final.def: build/$(1)/final.odb
	@printf '%s\n' 'source flow/lib/kit.tcl' 'foreach lef [kit_lefs] { read_lef $$$$lef }' \
		$$(foreach hard,$$($(1)_HARD),'read_lef build/$$(hard)/abstract/$$(hard).lef') \
		'read_db build/$(1)/final.odb' 'write_def build/$(1)/final.def' > build/$(1)/final_def.tcl
	$$(call run,build/$(1)/final_def.log,$(OPENROAD) build/$(1)/final_def.tcl)

# The layout merged with the kit's cell GDS. The macros ship no GDS, so
# their cells stay empty. KLayout finds the LEFs relative to the DEF.
build/$(1)/final.gds: $$($(1)_STREAM_DEF)
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
		--output build/$(1)/klayout.lyt --reference-dir build/$(1) \
		--lef-files $(KIT_LEFS) $$(foreach hard,$$($(1)_HARD),build/$$(hard)/abstract/$$(hard).lef)
	$$(call run,build/$(1)/gds.log,env GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(1) -rd in_def=$$($(1)_STREAM_DEF) \
		-rd in_files="$(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $$(foreach hard,$$($(1)_HARD),build/$$(hard)/final.gds)" \
		-rd seal_file="" -rd out_file=$$@ -rd tech_file=build/$(1)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py)

# Pictures of the placed block and of its global-routing overflow
build/$(1)/place.def: build/$(1)/place.odb
	@printf '%s\n' 'source flow/lib/kit.tcl' 'set lefs [kit_lefs]' $$(foreach hard,$$($(1)_HARD),'lappend lefs build/$$(hard)/abstract/$$(hard).lef') \
		'foreach lef $$$$lefs { read_lef $$$$lef }' 'read_db build/$(1)/place.odb' 'write_def build/$(1)/place.def' \
		'set file [open build/$(1)/lefs.txt w]; puts $$$$file [join $$$$lefs \n]; close $$$$file' > build/$(1)/def.tcl
	$$(call run,build/$(1)/def.log,$(OPENROAD) build/$(1)/def.tcl)

build/$(1)/place.png: build/$(1)/place.def scripts/picture.py
	$$(call run,build/$(1)/picture.log,klayout -zz -r scripts/picture.py -rd layout=build/$(1)/place.def -rd lefs=build/$(1)/lefs.txt -rd png=$$@)

build/$(1)/place_congestion.png: build/$(1)/place.def build/$(1)/place_congestion.rpt scripts/picture.py
	$$(call run,build/$(1)/picture.log,klayout -zz -r scripts/picture.py -rd layout=build/$(1)/place.def -rd lefs=build/$(1)/lefs.txt -rd congestion=build/$(1)/place_congestion.rpt -rd png=$$@)

build/$(1)/final.png: build/$(1)/final.def build/$(1)/place.def scripts/picture.py
	$$(call run,build/$(1)/picture.log,klayout -zz -r scripts/picture.py -rd layout=build/$(1)/final.def -rd lefs=build/$(1)/lefs.txt -rd png=$$@)

# Global-route overflow of the placed block
build/$(1)/place_congestion.rpt: build/$(1)/place.odb
	@printf '%s\n' 'source flow/lib/session.tcl' 'source flow/$(1)/setup.tcl' 'open_stage place $$($(1)_HARD)' \
		'read_constraints constraints/$(1)_func.sdc' 'estimate_congestion build/$(1)/place_congestion.rpt' > build/$(1)/congestion.tcl
	$$(call run,build/$(1)/congestion.log,env BLOCK=$(1) OUT=build/$(1) $(OPENROAD) build/$(1)/congestion.tcl)
	@grep -A12 "GRT-0096\|Final congestion report" build/$(1)/congestion.log || true

$(1)-synth:     build/$(1)/synth.v
$(1)-floorplan: build/$(1)/floorplan.odb
$(1)-place:     build/$(1)/place.odb
$(1)-scan:      build/$(1)/scan.odb
$(1)-clock:     build/$(1)/clock.odb
$(1)-groute:    build/$(1)/groute.odb
$(1)-route:     build/$(1)/route.odb
$(1)-eco:       build/$(1)/final.odb
$(1)-gds:       build/$(1)/final.gds
$(1)-picture:   build/$(1)/place.png build/$(1)/place_congestion.png
$(1)-final-picture: build/$(1)/final.png
$(1)-congestion: build/$(1)/place_congestion.rpt

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-scan $(1)-clock $(1)-groute $(1)-route $(1)-eco $(1)-gds $(1)-picture $(1)-final-picture $(1)-congestion
endef

# The DEF that each level streams to GDS. The top's routed paths are split
# where KLayout's DEF reader would lose an end of metal
# (scripts/def_split_paths.py); the partition's DEF has no such path.
ceq_part_STREAM_DEF := build/ceq_part/final.def
ceq_top_STREAM_DEF  := build/ceq_top/final_stream.def

build/ceq_top/final_stream.def: build/ceq_top/final.def scripts/def_split_paths.py
	python3 scripts/def_split_paths.py $< $@

$(foreach block,ceq_part ceq_top,$(eval $(call block_rules,$(block))))

synth floorplan place scan clock route picture congestion: %: $(BLOCK)-%

# ------------------------------------------------------------------------------
# Partition abstract for the top
# ------------------------------------------------------------------------------

# Each timing view is written in a session with one corner loaded, because
# with several the fast view takes the slow clock-to-output
build/ceq_part/abstract.sig: build/ceq_part/final.odb FORCE
	$(call signature,build/ceq_part/final.odb build/ceq_part/final.spef constraints/ceq_part_func.sdc $(FLOW_LIB) flow/views.tcl flow/ceq_part/abstract.tcl,)

build/ceq_part/abstract/ceq_part.lef: build/ceq_part/abstract.sig
	@mkdir -p $(@D)
	$(call run,build/ceq_part/abstract_lef.log,env BLOCK=ceq_part OUT=build/ceq_part VIEW=lef $(OPENROAD) flow/ceq_part/abstract.tcl)

build/ceq_part/abstract/ceq_part_%.lib: build/ceq_part/abstract.sig
	@mkdir -p $(@D)
	$(call run,build/ceq_part/abstract_$*.log,env BLOCK=ceq_part OUT=build/ceq_part VIEW=$* $(OPENROAD) flow/ceq_part/abstract.tcl)

abstract: $(call abstracts,ceq_part)

# Picture of the top's floorplan with the partition abstracts
build/ceq_top/floorplan.png: build/ceq_top/floorplan.odb build/ceq_part/abstract/ceq_part.lef scripts/picture.py
	@printf '%s\n' 'source flow/lib/kit.tcl' 'set lefs [concat [kit_lefs] build/ceq_part/abstract/ceq_part.lef]' \
		'foreach lef $$lefs { read_lef $$lef }' 'read_db build/ceq_top/floorplan.odb' 'write_def build/ceq_top/floorplan.def' \
		'set file [open build/ceq_top/floorplan_lefs.txt w]; puts $$file [join $$lefs \n]; close $$file' > build/ceq_top/floorplan_def.tcl
	$(call run,build/ceq_top/floorplan_def.log,$(OPENROAD) build/ceq_top/floorplan_def.tcl)
	$(call run,build/ceq_top/floorplan_picture.log,klayout -zz -r scripts/picture.py -rd layout=build/ceq_top/floorplan.def -rd lefs=build/ceq_top/floorplan_lefs.txt -rd png=$@)

top-picture: build/ceq_top/floorplan.png

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check-floorplan: build/ceq_part/place.odb
	$(call run,build/ceq_part/check_floorplan.log,env BLOCK=ceq_part OUT=build/ceq_part DATABASE=build/ceq_part/place.odb $(OPENROAD) scripts/check_floorplan.tcl)
	@cat build/ceq_part/check_floorplan.txt

# The routed top with its grid hidden and its clock trunk and tree marked
build/ceq_top/final_clock.png: build/ceq_top/final.def build/ceq_top/place.def scripts/picture.py
	$(call run,build/ceq_top/picture_clock.log,klayout -zz -r scripts/picture.py -rd layout=build/ceq_top/final.def -rd lefs=build/ceq_top/lefs.txt -rd clock=1 -rd png=$@)

top-clock-picture: build/ceq_top/final_clock.png

.PHONY: FORCE synth floorplan place scan clock route picture congestion abstract check-floorplan top-clock-picture
FORCE:

# The same check on a copy with bank 0 turned to face away from its channel,
# on one with the lower M6 band taken out and on one with a VDD strap put
# back into the upper band, each of which it must refuse
check-floorplan-fault: build/ceq_part/place.odb
	@mkdir -p build/ceq_part/fault
	@echo 'read_db build/ceq_part/place.odb; set bank [lindex [lsort -dictionary [lmap i [[ord::get_db_block] getInsts] {expr {[[$$i getMaster] getName] eq "fakeram_256x64" ? [$$i getName] : [continue]}}]] 0]; set inst [[ord::get_db_block] findInst $$bank]; set box [$$inst getBBox]; $$inst setPlacementStatus PLACED; $$inst setOrient R0; $$inst setLocation [$$box xMin] [$$box yMin]; $$inst setPlacementStatus FIRM; write_db build/ceq_part/fault/place.odb' \
		| openroad -no_init -no_splash -exit > build/ceq_part/fault/damage.log 2>&1
	@env BLOCK=ceq_part OUT=build/ceq_part/fault DATABASE=build/ceq_part/fault/place.odb \
		$(OPENROAD) scripts/check_floorplan.tcl > build/ceq_part/fault/check.log 2>&1 || true
	@grep -E "^bank_pairs_face_channel .* FAIL$$" build/ceq_part/fault/check.log \
		|| { echo "check_floorplan did not refuse the turned bank"; exit 1; }
	@echo "check_floorplan refused the turned bank, as it must"
	$(call run,build/ceq_part/fault/band_damage.log,env DATABASE=build/ceq_part/place.odb DAMAGE=band DAMAGED=build/ceq_part/fault/band.odb $(OPENROAD) scripts/damage_database.tcl)
	@env BLOCK=ceq_part OUT=build/ceq_part/fault DATABASE=build/ceq_part/fault/band.odb \
		$(OPENROAD) scripts/check_floorplan.tcl > build/ceq_part/fault/band_check.log 2>&1 || true
	@grep -E "^m6_tracks_for_top .* FAIL$$" build/ceq_part/fault/band_check.log \
		|| { echo "check_floorplan did not refuse the cut keep-out"; exit 1; }
	@echo "check_floorplan refused the M6 keep-out cut to the upper band, as it must"
	$(call run,build/ceq_part/fault/strap_damage.log,env DATABASE=build/ceq_part/place.odb DAMAGE=strap DAMAGED=build/ceq_part/fault/strap.odb $(OPENROAD) scripts/damage_database.tcl)
	@env BLOCK=ceq_part OUT=build/ceq_part/fault DATABASE=build/ceq_part/fault/strap.odb \
		$(OPENROAD) scripts/check_floorplan.tcl > build/ceq_part/fault/strap_check.log 2>&1 || true
	@grep -E "^m6_tracks_for_top .* FAIL$$" build/ceq_part/fault/strap_check.log \
		|| { echo "check_floorplan did not refuse the strap in the band"; exit 1; }
	@echo "check_floorplan refused the M6 strap in the upper band, as it must"

# The M1 to M3 spacing deck, which sign-off runs on each level's GDS, on a
# drawn stub 16 nm from a wire on each layer, beside one at 18 nm
metal-spacing-fault:
	@mkdir -p build/metal_spacing_fault
	@klayout -zz -r scripts/metal_spacing_fault.py -rd deck=signoff/metal_spacing.drc -rd folder=build/metal_spacing_fault

.PHONY: metal-spacing-fault

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------

SCAN_PART_NETLIST ?= build/ceq_part/final.v
SCAN_TOP_NETLIST  ?= build/ceq_top/final.v

build/ceq_part/final.v build/ceq_top/final.v: build/%/final.v: build/%/final.odb ;

# Every chain of the partition alone, then of the top with its partitions.
# The partition runs four-state in Icarus (5 minutes), so that an unknown on
# a chain shows as such. The top runs in Verilator, where Icarus would take
# about 40 minutes, and an unknown there shows as a wrong bit.
scan-shift: $(SCAN_PART_NETLIST) $(SCAN_TOP_NETLIST)
	scripts/scan_shift.sh part --sim icarus --part $(SCAN_PART_NETLIST) --out build/scan/ceq_part
	scripts/scan_shift.sh top --part $(SCAN_PART_NETLIST) --top $(SCAN_TOP_NETLIST) --out build/scan/ceq_top

# The same shift on a partition copy with two flops cut out of chain 1.
# The trace must refuse the chain, and the shift against the intact chain
# table must fail on chain 1 alone.
scan-shift-fault: $(SCAN_PART_NETLIST)
	@mkdir -p build/scan
	@scripts/scan_shift.sh part --sim icarus --fault --part $(SCAN_PART_NETLIST) --out build/scan/fault \
		> build/scan/fault.log 2>&1 || true
	@grep -E "^chain 1: SI of|^FAIL ceq_part chain|^ +[0-9]+ +[0-9]+ +[01] +[0-9]+ +[0-9]+ +[0-9]+ +(pass|FAIL)$$|^SCAN SHIFT" build/scan/fault.log || true
	@grep -q "^FAIL ceq_part chain 1: broken" build/scan/fault.log \
		|| { echo "scan trace did not refuse the cut chain"; exit 1; }
	@test "$$(awk '$$NF == "FAIL" && $$2 ~ /^[0-9]+$$/ { print $$1 }' build/scan/fault.log)" = 1 \
		|| { echo "scan shift did not fail on chain 1 alone"; exit 1; }
	@grep -q "^SCAN SHIFT FAIL: ceq_part" build/scan/fault.log \
		|| { echo "scan shift did not fail"; exit 1; }
	@echo "scan shift refused the cut chain, as it must"

.PHONY: scan-shift scan-shift-fault

# ------------------------------------------------------------------------------
# Project checks
# ------------------------------------------------------------------------------

# Flat timing, clock skew, partition utilization and SLVT share, on the final
# views by default. They read what the flow built, build nothing, and fail on
# a missing input.
CHECK_THREADS  ?= 4
CHECKS         ?= build/checks
TOP_NETLIST    ?= build/ceq_top/final.v
PART_NETLIST   ?= build/ceq_part/final.v
TOP_SPEF       ?= build/ceq_top/final.spef
PART_SPEF      ?= build/ceq_part/final.spef
TOP_DATABASE   ?= build/ceq_top/final.odb
PART_DATABASE  ?= build/ceq_part/final.odb
PART_ABSTRACT  ?= build/ceq_part/abstract/ceq_part.lef
SIGNOFF_REPORT ?= build/signoff/ceq_part/report.json

STA            := sta -no_splash -no_init -exit -threads $(CHECK_THREADS)
CHECK_OPENROAD := openroad -no_init -no_splash -exit -threads $(CHECK_THREADS)
FLAT            = env TOP_NETLIST=$(TOP_NETLIST) PART_NETLIST=$(PART_NETLIST) TOP_SPEF=$(TOP_SPEF) PART_SPEF=$(PART_SPEF)

# Netlists of other databases than the final ones, such as the placed levels
netlists:
	@mkdir -p $(CHECKS)/netlists
	$(call run,$(CHECKS)/netlists/ceq_part.log,env DATABASE=$(PART_DATABASE) NETLIST=$(CHECKS)/netlists/ceq_part.v $(CHECK_OPENROAD) scripts/write_netlist.tcl)
	$(call run,$(CHECKS)/netlists/ceq_top.log,env DATABASE=$(TOP_DATABASE) ABSTRACT_LEFS=$(PART_ABSTRACT) NETLIST=$(CHECKS)/netlists/ceq_top.v $(CHECK_OPENROAD) scripts/write_netlist.tcl)

# One session for each mode and corner, each with that corner's views only
flat-timing:
	@mkdir -p $(CHECKS)
	@failed=0; \
	for mode in func shift; do \
		for corner in SS FF; do \
			name=timing_$${mode}_$${corner}; \
			rm -f $(CHECKS)/$$name.txt; \
			echo "scripts/flat_timing.tcl, $$mode $$corner"; \
			$(FLAT) MODE=$$mode CORNER=$$corner REPORT_DIR=$(CHECKS) $(STA) scripts/flat_timing.tcl > $(CHECKS)/$$name.log 2>&1 || failed=1; \
			if [ -s $(CHECKS)/$$name.txt ]; then cat $(CHECKS)/$$name.txt; \
			else tail -5 $(CHECKS)/$$name.log; echo "FLAT TIMING $$mode $$corner: no report, see $(CHECKS)/$$name.log"; fi; \
		done; \
	done; \
	test $$failed -eq 0

clock-skew:
	@mkdir -p $(CHECKS)
	@failed=0; \
	for corner in SS FF; do \
		name=clock_skew_$$corner; \
		rm -f $(CHECKS)/$$name.txt; \
		echo "scripts/clock_skew.tcl, $$corner"; \
		$(FLAT) CORNER=$$corner REPORT_DIR=$(CHECKS) $(STA) scripts/clock_skew.tcl > $(CHECKS)/$$name.log 2>&1 || failed=1; \
		if [ -s $(CHECKS)/$$name.txt ]; then cat $(CHECKS)/$$name.txt; \
		else tail -5 $(CHECKS)/$$name.log; echo "CLOCK SKEW $$corner: no report, see $(CHECKS)/$$name.log"; fi; \
	done; \
	test $$failed -eq 0

# Insertion delay by segment of the trunk and trees, a report without limit
clock-latency:
	@mkdir -p $(CHECKS)
	@for corner in SS FF; do \
		echo "scripts/clock_latency.tcl, $$corner"; \
		$(FLAT) CORNER=$$corner REPORT_DIR=$(CHECKS) $(STA) scripts/clock_latency.tcl > $(CHECKS)/clock_latency_$$corner.log 2>&1 \
			|| { tail -5 $(CHECKS)/clock_latency_$$corner.log; exit 1; }; \
		cat $(CHECKS)/clock_latency_$$corner.txt; \
	done

utilization:
	@mkdir -p $(CHECKS)
	$(call run,$(CHECKS)/utilization.log,env DATABASE=$(PART_DATABASE) SIGNOFF_REPORT=$(SIGNOFF_REPORT) REPORT=$(CHECKS)/utilization.txt $(CHECK_OPENROAD) scripts/utilization.tcl)
	@cat $(CHECKS)/utilization.txt

slvt-share:
	@mkdir -p $(CHECKS)
	$(call run,$(CHECKS)/slvt_share.log,env PART_DATABASE=$(PART_DATABASE) TOP_DATABASE=$(TOP_DATABASE) REPORT=$(CHECKS)/slvt_share.txt $(CHECK_OPENROAD) scripts/slvt_share.tcl)
	@cat $(CHECKS)/slvt_share.txt

# ------------------------------------------------------------------------------
# Project checks on damaged inputs, each of which must fail
# ------------------------------------------------------------------------------

# A chain of 200 buffers ahead of the data pin of one top flop
flat-timing-fault:
	@mkdir -p $(CHECKS)/fault
	@python3 scripts/delay_pin.py $(TOP_NETLIST) $(CHECKS)/fault/ceq_top.v --pin D --buffers 200 > $(CHECKS)/fault/timing_pin.txt
	@$(FLAT) TOP_NETLIST=$(CHECKS)/fault/ceq_top.v MODE=func CORNER=SS REPORT_DIR=$(CHECKS)/fault $(STA) scripts/flat_timing.tcl \
		> $(CHECKS)/fault/timing.log 2>&1 && { echo "flat_timing passed the delayed flop"; exit 1; } || true
	@grep -E "^setup_wns_ps .* FAIL$$" $(CHECKS)/fault/timing_func_SS.txt \
		&& grep -F "Worst setup" $(CHECKS)/fault/timing_func_SS.txt | grep -F "to $$(cat $(CHECKS)/fault/timing_pin.txt)" \
		|| { echo "flat_timing did not refuse the delayed flop"; exit 1; }
	@echo "flat_timing refused the delayed flop $$(cat $(CHECKS)/fault/timing_pin.txt), as it must"

# A chain of 30 buffers ahead of the clock pin of one partition flop
clock-skew-fault:
	@mkdir -p $(CHECKS)/fault
	@python3 scripts/delay_pin.py $(PART_NETLIST) $(CHECKS)/fault/ceq_part.v --pin CLK --buffers 30 > $(CHECKS)/fault/skew_pin.txt
	@$(FLAT) PART_NETLIST=$(CHECKS)/fault/ceq_part.v CORNER=SS REPORT_DIR=$(CHECKS)/fault $(STA) scripts/clock_skew.tcl \
		> $(CHECKS)/fault/skew.log 2>&1 && { echo "clock_skew passed the delayed clock"; exit 1; } || true
	@grep -E "^u_part[0-9]+ .* FAIL " $(CHECKS)/fault/clock_skew_SS.txt | grep -F "/$$(cat $(CHECKS)/fault/skew_pin.txt)" \
		|| { echo "clock_skew did not refuse the delayed clock"; exit 1; }
	@echo "clock_skew refused the delayed clock of $$(cat $(CHECKS)/fault/skew_pin.txt), as it must"

# Unplaced flops worth a fifth of the free core added to the partition
utilization-fault:
	@mkdir -p $(CHECKS)/fault
	$(call run,$(CHECKS)/fault/utilization_damage.log,env DATABASE=$(PART_DATABASE) DAMAGE=cells DAMAGED=$(CHECKS)/fault/utilization.odb $(CHECK_OPENROAD) scripts/damage_database.tcl)
	@env DATABASE=$(CHECKS)/fault/utilization.odb SIGNOFF_REPORT=$(SIGNOFF_REPORT) REPORT=$(CHECKS)/fault/utilization.txt \
		$(CHECK_OPENROAD) scripts/utilization.tcl > $(CHECKS)/fault/utilization.log 2>&1 && { echo "utilization passed the added cells"; exit 1; } || true
	@grep -E "^utilization .* FAIL$$" $(CHECKS)/fault/utilization.txt || { echo "utilization did not refuse the added cells"; exit 1; }
	@echo "utilization refused the added cells, as it must"

# Every LVT and RVT gate of the partition turned to SLVT
slvt-share-fault:
	@mkdir -p $(CHECKS)/fault
	$(call run,$(CHECKS)/fault/slvt_damage.log,env DATABASE=$(PART_DATABASE) DAMAGE=slvt DAMAGED=$(CHECKS)/fault/slvt.odb $(CHECK_OPENROAD) scripts/damage_database.tcl)
	@env PART_DATABASE=$(CHECKS)/fault/slvt.odb TOP_DATABASE=$(TOP_DATABASE) REPORT=$(CHECKS)/fault/slvt_share.txt \
		$(CHECK_OPENROAD) scripts/slvt_share.tcl > $(CHECKS)/fault/slvt_share.log 2>&1 && { echo "slvt_share passed the turned cells"; exit 1; } || true
	@grep -E "^ceq_part .* FAIL$$" $(CHECKS)/fault/slvt_share.txt || { echo "slvt_share did not refuse the turned cells"; exit 1; }
	@echo "slvt_share refused the turned cells, as it must"

PROJECT_CHECKS := flat-timing clock-skew utilization slvt-share \
                  flat-timing-fault clock-skew-fault utilization-fault slvt-share-fault

# Every check runs, whatever the others gave
project-checks:
	@passed=0; failed=0; \
	$(call run_steps,$(PROJECT_CHECKS)) \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: netlists flat-timing clock-skew clock-latency utilization slvt-share project-checks \
        flat-timing-fault clock-skew-fault utilization-fault slvt-share-fault

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage
SIGNOFF_JOBS    ?=

# Unit benches of the control units, the datapath arithmetic and the top's
# FIFOs and MAC ports, each with its planted faults
unit:
	bash tb/unit/ctrl_run.sh > build/unit_ctrl.log 2>&1 || { tail -20 build/unit_ctrl.log; exit 1; }
	bash tb/unit/dsp_run.sh > build/unit_dsp.log 2>&1 || { tail -20 build/unit_dsp.log; exit 1; }
	bash tb/unit/top_run.sh 1 > build/unit_top.log 2>&1 || { tail -20 build/unit_top.log; exit 1; }
	@grep -h "^PASS\|^FAIL" build/unit_ctrl.log build/unit_dsp.log build/unit_top.log

cases:
	python3 model/gen_cases.py

# The benches' stimulus and expected streams, which every sign-off run reads
build/cases/generated: model/ceq_model.py model/gen_cases.py $(wildcard tests/cases/*.json)
	python3 model/gen_cases.py
	@touch $@

signoff-function: cases
	signoff run signoff/ceq_part.toml --only $(FUNCTION_CHECKS) $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS)) --out build/signoff/ceq_part_ci
	signoff run signoff/ceq_top.toml --only $(FUNCTION_CHECKS) $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS)) --out build/signoff/ceq_top_ci

# Constraints and taps on the placed partition and the synthesized top
signoff-early: build/ceq_part/place.odb build/ceq_top/synth.v
	signoff run signoff/ceq_part.toml --early build/ceq_part/place.odb -j $(NUM_THREADS)
	signoff run signoff/ceq_top.toml --early build/ceq_top/synth.v -j $(NUM_THREADS)

# ------------------------------------------------------------------------------
# Full sign-off
# ------------------------------------------------------------------------------

# Each level's whole sign-off run. The partition runs first, because the
# top's levels check reads its run; the top's build needs only the
# partition's views, so it can go on beside the partition's run (make -j2).
# A run that ended in SIGNOFF FAIL is kept for its report, and the step that
# reads its verdict fails. The partition's run takes 7 cores beside the
# top's build at 8 threads; the top's run then has the machine to itself.
# SIGNOFF_RECORD=1 writes each passing run's figures to runs/signoff.csv.
PART_SIGNOFF_JOBS ?= 7
TOP_SIGNOFF_JOBS  ?= 12
SIGNOFF_RECORD    ?=

build/signoff/ceq_part/report.json: build/ceq_part/final.gds build/cases/generated
	signoff run signoff/ceq_part.toml -j $(PART_SIGNOFF_JOBS) $(if $(SIGNOFF_RECORD),--record)

build/signoff/ceq_top/report.json: build/ceq_top/final.gds build/signoff/ceq_part/report.json build/cases/generated
	signoff run signoff/ceq_top.toml -j $(TOP_SIGNOFF_JOBS) $(if $(SIGNOFF_RECORD),--record)

.PRECIOUS: build/signoff/ceq_part/report.json build/signoff/ceq_top/report.json

# The step passes on SIGNOFF PASS or OPEN, as the command's own exit does
signoff_verdict = grep -Eq '"verdict": "(PASS|OPEN)"' $(1) || { echo "$(1): the run did not end in PASS or OPEN"; exit 1; }

signoff-part: build/signoff/ceq_part/report.json
	@$(call signoff_verdict,$<)

signoff-top: build/signoff/ceq_top/report.json
	@$(call signoff_verdict,$<)

# The sustained run's power at each level, beside the virus run's
SUSTAINED := -D power_test=test=sustained -D power_from=window_start_ns -D power_to=window_end_ns

power-ratio:
	signoff run signoff/ceq_part.toml --only power $(SUSTAINED) --out build/signoff/ceq_part_sustained -j $(NUM_THREADS)
	signoff run signoff/ceq_top.toml --only power $(SUSTAINED) --out build/signoff/ceq_top_sustained -j $(NUM_THREADS)
	python3 scripts/power_ratio.py ceq_part build/signoff/ceq_part/report.json build/signoff/ceq_part_sustained/report.json
	python3 scripts/power_ratio.py ceq_top build/signoff/ceq_top/report.json build/signoff/ceq_top_sustained/report.json \
		--block ceq_part build/signoff/ceq_part/report.json build/signoff/ceq_part_sustained/report.json

# The ratio check must refuse a virus run that draws less than the sustained one
power-ratio-fault:
	! python3 scripts/power_ratio.py ceq_part build/signoff/ceq_part_sustained/report.json build/signoff/ceq_part/report.json
	@echo "power_ratio refused the swapped runs, as it must"

# Each partition instance's worst drop per rail, the top's at its pins plus
# the partition's own, against 3% at 1.25 times the virus power
combined-ir:
	python3 scripts/combined_ir.py build/signoff/ceq_top build/signoff/ceq_part u_part

# The same with 3% added at every partition pin, which must fail
combined-ir-fault:
	! python3 scripts/combined_ir.py --add-drop 3.0 build/signoff/ceq_top build/signoff/ceq_part u_part
	@echo "combined_ir refused the added drop, as it must"

# Each instance's worst drop per rail at its own place on the top's grid,
# as the table that the integration notes quote
IR_TOP_RUN  ?= build/signoff/ceq_top
IR_PART_RUN ?= build/signoff/ceq_part

instance-ir:
	@mkdir -p $(CHECKS)
	python3 scripts/combined_ir.py --table $(CHECKS)/instance_ir.rst $(IR_TOP_RUN) $(IR_PART_RUN) u_part

# The same on a copy of the top's run whose VDD voltage file lacks u_part3's
# point, which must fail on that instance
IR_FAULT := $(CHECKS)/fault/instance_ir

instance-ir-fault:
	@rm -rf $(IR_FAULT)
	@mkdir -p $(IR_FAULT)/ir $(IR_FAULT)/layout
	@for file in report.json layout/final.def ir/VDD.log ir/VSS.log ir/VSS.voltage.csv; do \
		ln -s $(abspath $(IR_TOP_RUN))/$$file $(IR_FAULT)/$$file; \
	done
	@grep -v '^u_part3,' $(IR_TOP_RUN)/ir/VDD.voltage.csv > $(IR_FAULT)/ir/VDD.voltage.csv
	@test $$(( $$(wc -l < $(IR_TOP_RUN)/ir/VDD.voltage.csv) - $$(wc -l < $(IR_FAULT)/ir/VDD.voltage.csv) )) -eq 1 \
		|| { echo "u_part3's point was not taken out"; exit 1; }
	@python3 scripts/combined_ir.py $(IR_FAULT) $(IR_PART_RUN) u_part > $(IR_FAULT).log 2>&1 \
		&& { echo "combined_ir passed without u_part3's point"; exit 1; } || true
	@grep "u_part3 VDD: no point" $(IR_FAULT).log || { echo "combined_ir did not refuse the missing point"; exit 1; }
	@echo "combined_ir refused u_part3 without a point, as it must"

.PHONY: instance-ir instance-ir-fault

# Macro accesses in the virus window, counted on the enables in a run of the
# partition bench, against each port's ceiling
ACCESS := $(CHECKS)/access

macro-access: build/cases/generated
	@mkdir -p $(ACCESS)
	bash tb/access/run.sh virus $(ACCESS) > $(ACCESS)/run.log 2>&1 || { cat $(ACCESS)/run.log; exit 1; }
	python3 scripts/macro_access.py $(ACCESS)/virus.log

# The same counts with one state bank's accesses cut by a tenth, which must fail
macro-access-fault: macro-access
	@awk '$$1 == "ACCESS" && $$2 == "state_bank3" { $$3 = int($$3 * 0.9) } { print }' $(ACCESS)/virus.log > $(ACCESS)/fault.log
	@! python3 scripts/macro_access.py $(ACCESS)/fault.log > $(ACCESS)/fault.out 2>&1 || { cat $(ACCESS)/fault.out; echo "macro_access passed a bank under its bar"; exit 1; }
	@grep "State banks .* FAIL" $(ACCESS)/fault.out
	@echo "macro_access refused the cut bank, as it must"

.PHONY: macro-access macro-access-fault

# Four-state simulation of the top: no control output unknown after reset,
# and the same without reset, which must fail
xcheck:
	bash scripts/xcheck.sh

xcheck-fault:
	! bash scripts/xcheck.sh --no-reset
	@echo "xcheck refused the run without reset, as it must"

.PHONY: combined-ir combined-ir-fault xcheck xcheck-fault

# Every level from its sources to GDS, the command at both levels and the
# project's own checks. A failing step does not stop the others, and the
# target fails at the end.
SIGNOFF_STEPS := signoff-part signoff-top power-ratio power-ratio-fault combined-ir combined-ir-fault \
                 instance-ir instance-ir-fault macro-access macro-access-fault scan-shift scan-shift-fault xcheck xcheck-fault project-checks \
                 clock-latency

signoff:
	-@$(MAKE) --no-print-directory -k -j2 build/signoff/ceq_part/report.json build/signoff/ceq_top/report.json
	@passed=0; failed=0; \
	$(call run_steps,$(SIGNOFF_STEPS)) \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: signoff signoff-part signoff-top power-ratio power-ratio-fault

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# The hand-off takes each level's whole sign-off run (see Full sign-off),
# and refuses the parasitics and constraints of a run that ended in SIGNOFF
# FAIL.

HANDOFF := build/handoff

handoff_views = $(addprefix $(HANDOFF)/$(1)/,$(1).gds $(1).odb $(1).def $(1).lef $(1).v $(1)_pg.v \
                $(foreach corner,$(CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
                $(foreach mode,func shift,$(foreach corner,$(CORNERS),$(1)_$(mode)_$(corner).sdc)))

# A sign-off run that ended in SIGNOFF FAIL gives no view
handoff_run_ok = grep -Eq '"verdict": "(PASS|OPEN)"' $(1) || { echo "$(1): no passing or open sign-off run"; exit 1; }

# The netlists and parasitics are sign-off's own export and extraction, so
# that their names agree. The flow's netlist also holds every filler cell.
define handoff_rules

$(HANDOFF)/$(1)/$(1).gds: build/$(1)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).odb: build/$(1)/final.odb
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).def: build/$(1)/final.def
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).v: build/signoff/$(1)/report.json
	@mkdir -p $$(@D)
	@$$(call handoff_run_ok,$$<)
	cp build/signoff/$(1)/layout/final.v $$@

$(HANDOFF)/$(1)/$(1)_pg.v: build/signoff/$(1)/report.json
	@mkdir -p $$(@D)
	@$$(call handoff_run_ok,$$<)
	cp build/signoff/$(1)/layout/final.pg.v $$@

$(HANDOFF)/$(1)/$(1)_%.spef: build/signoff/$(1)/report.json
	@mkdir -p $$(@D)
	@$$(call handoff_run_ok,$$<)
	cp build/signoff/$(1)/parasitics/$$*.spef $$@

# Plain SDC of each mode at each corner, in which every port budget counts
# from the reference arrival that sign-off's timing of that mode and corner
# used, written out as a number
$(HANDOFF)/$(1)/$(1)_%.sdc: build/signoff/$(1)/report.json scripts/handoff_sdc.tcl
	@mkdir -p $$(@D)
	@$$(call handoff_run_ok,$$<)
	$$(call run,$(HANDOFF)/$(1)/sdc_$$*.log,env RUN=build/signoff/$(1) MODE=$$(word 1,$$(subst _, ,$$*)) CORNER=$$(word 2,$$(subst _, ,$$*)) SDC=$$@ $(OPENROAD) scripts/handoff_sdc.tcl)

endef

$(foreach level,ceq_part ceq_top,$(eval $(call handoff_rules,$(level))))

# The partition's LEF and Liberty views are those that the top is built with
$(HANDOFF)/ceq_part/ceq_part.lef: build/ceq_part/abstract/ceq_part.lef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/ceq_part/ceq_part_%.lib: build/ceq_part/abstract/ceq_part_%.lib
	@mkdir -p $(@D)
	cp $< $@

# The top's views are written from its final database, each Liberty view in
# a session of its own
TOP_VIEW_INPUTS := build/ceq_top/final.odb $(call abstracts,ceq_part) constraints/ceq_top_func.sdc \
                   $(FLOW_LIB) flow/views.tcl flow/ceq_top/setup.tcl flow/ceq_top/abstract.tcl

$(HANDOFF)/ceq_top/ceq_top.lef: $(TOP_VIEW_INPUTS)
	@mkdir -p $(@D)
	$(call run,$(HANDOFF)/ceq_top/lef.log,env BLOCK=ceq_top OUT=build/ceq_top HANDOFF=$(HANDOFF)/ceq_top VIEW=lef $(OPENROAD) flow/ceq_top/abstract.tcl)

$(HANDOFF)/ceq_top/ceq_top_%.lib: $(TOP_VIEW_INPUTS)
	@mkdir -p $(@D)
	$(call run,$(HANDOFF)/ceq_top/lib_$*.log,env BLOCK=ceq_top OUT=build/ceq_top HANDOFF=$(HANDOFF)/ceq_top VIEW=$* $(OPENROAD) flow/ceq_top/abstract.tcl)

handoff: $(call handoff_views,ceq_part) $(call handoff_views,ceq_top)
	@ls -l $(HANDOFF)/ceq_part $(HANDOFF)/ceq_top

# The hand-off views of both levels timed with their hand-off SDC alone, each
# mode and corner in a fresh session, against each sign-off run's worst setup
# and hold slack and every endpoint's slack. It reads the views that make
# handoff built, builds nothing, and fails on a missing one.
HANDOFF_RUNS      ?= build/signoff
HANDOFF_SDC_CHECK := python3 scripts/handoff_sdc_check.py --runs $(HANDOFF_RUNS) --threads $(CHECK_THREADS)

handoff-sdc-check:
	@mkdir -p $(CHECKS)
	$(HANDOFF_SDC_CHECK) --handoff $(HANDOFF) --corners $(CORNERS) --out $(CHECKS)/handoff_sdc --report $(CHECKS)/handoff_sdc.txt

# The same on a copy of the partition's func SS hand-off whose late core_clk
# reference is 10 ps later, which must fail on that case
HANDOFF_FAULT := $(CHECKS)/fault/handoff_sdc

handoff-sdc-check-fault:
	@rm -rf $(HANDOFF_FAULT) $(HANDOFF_FAULT).txt
	@mkdir -p $(HANDOFF_FAULT)/views/ceq_part
	@for file in $(HANDOFF)/ceq_part/*; do ln -s $(abspath $(HANDOFF))/ceq_part/$$(basename $$file) $(HANDOFF_FAULT)/views/ceq_part/; done
	@rm $(HANDOFF_FAULT)/views/ceq_part/ceq_part_func_SS.sdc
	@awk '$$1 ~ /^set_(input|output)_delay$$/ && index($$0, "[get_clocks {core_clk}]") && / -max / \
		{ $$2 = sprintf("%.3f", $$2 + ($$1 == "set_input_delay" ? 10 : -10)); moved++ } { print } \
		END { if (!moved) exit 1 }' $(HANDOFF)/ceq_part/ceq_part_func_SS.sdc > $(HANDOFF_FAULT)/views/ceq_part/ceq_part_func_SS.sdc \
		|| { echo "no core_clk budget to move in $(HANDOFF)/ceq_part/ceq_part_func_SS.sdc"; exit 1; }
	@$(HANDOFF_SDC_CHECK) --handoff $(HANDOFF_FAULT)/views --levels ceq_part --modes func --corners SS \
		--out $(HANDOFF_FAULT) --report $(HANDOFF_FAULT).txt > $(HANDOFF_FAULT).log 2>&1 \
		&& { echo "handoff_sdc_check passed the moved reference"; exit 1; } || true
	@grep -E "^ceq_part func SS: .*endpoints differ by over" $(HANDOFF_FAULT).txt \
		|| { cat $(HANDOFF_FAULT).log; echo "handoff_sdc_check did not refuse the moved reference"; exit 1; }
	@echo "handoff_sdc_check refused the moved reference, as it must"

.PHONY: handoff handoff-sdc-check handoff-sdc-check-fault

# ------------------------------------------------------------------------------
# CI
# ------------------------------------------------------------------------------

CI_STEPS := ceq_part-place ceq_top-synth signoff-early check-floorplan check-floorplan-fault unit macro-access macro-access-fault metal-spacing-fault

# The function checks run beside the flow and the unit benches, since
# neither waits for the other
ci:
	@mkdir -p build
	@rm -f build/ci_function.rc
	@( $(MAKE) --no-print-directory signoff-function > build/ci_function.log 2>&1; echo $$? > build/ci_function.rc ) &
	@passed=0; failed=0; \
	$(call run_steps,$(CI_STEPS)) \
	while [ ! -s build/ci_function.rc ]; do sleep 10; done; \
	echo "=== signoff-function"; cat build/ci_function.log; \
	if [ "$$(cat build/ci_function.rc)" = 0 ]; then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); echo "=== signoff-function FAILED"; fi; \
	rm -f build/ci_function.rc; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: check-floorplan-fault cases signoff-function signoff-early ci unit top-picture

# ------------------------------------------------------------------------------
# Bump map of the top, from its die
# ------------------------------------------------------------------------------

bumps: build/ceq_top/floorplan.odb
	python3 scripts/bumps.py build/ceq_top/die.txt > signoff/ceq_top_bumps.toml

.PHONY: bumps
