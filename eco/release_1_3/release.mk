# ----------------------------------------------------------------------------
# release.mk  Release 1.3 metal-only ECO on release 1.2's top
# ----------------------------------------------------------------------------

R13_DIR     := build/release_1_3
R13_SRC     := $(R13_DIR)/src
R13_RTL      = $(addprefix $(R13_SRC)/,$(RTL_FILES))

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
# Release 1.2's patched sources, with release 1.3's patches applied in this
# order. Releases 1.0 to 1.2 read none of them.
R13_PATCHES := eco/release_1_3/rtl.patch $(wildcard eco/release_1_3/tb.patch)

.PHONY: r13-sources
r13-sources: $(R13_SRC)/patched

$(R13_SRC)/patched: $(R12_SRC)/patched $(R13_PATCHES)
	rm -rf $(R13_SRC)
	mkdir -p $(R13_SRC)
	cp -r $(R12_SRC)/rtl $(R12_SRC)/tb $(R13_SRC)/
	for patch in $(R13_PATCHES); do patch -p1 -s -d $(R13_SRC) < $$patch; done
	touch $@

# The twelve bench runs on the release 1.3 sources
R13_BENCH = RTL_DIR=$(R13_SRC)/rtl BENCH_DIR=$(R13_DIR)/bench \
	BENCH_FILES="$(R13_SRC)/tb/ring_host.sv $(R13_SRC)/tb/melfi_sic_tb.sv"

.PHONY: r13-bench
r13-bench: $(R13_SRC)/patched
	$(MAKE) --no-print-directory bench $(R13_BENCH)

# The top's function checks of release 1.3, which CI ran until release 1.4
# carried the same top with its own patches on top
.PHONY: r13-function
r13-function: $(R13_SRC)/patched
	signoff run signoff/melfi_sic_1_3.toml --only lock,design,bench,mutants,coverage

# ----------------------------------------------------------------------------
# Flow calls
# ----------------------------------------------------------------------------
# The top reads release 1.2's partition: its views, GDS and sign-off report
# are reused, not rebuilt.
r13_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/$(1)/config.mk \
	WORK_HOME=$(R13_DIR)/$(1) \
	NUM_CORES=$(THREADS) \
	DONT_USE_CELLS="$(DONT_USE)" \
	DESIGN_RTL="$(R13_RTL)"
r13_top_orfs = $(call r13_orfs,melfi_sic) PARTITION_VIEWS=$(abspath $(R12_VIEWS)/sic_chain) \
	ADDITIONAL_GDS=$(abspath $(R12_PARTITION)/6_final.gds)

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
# The edit step connects the spares on release 1.2's top, times the new
# paths before routing and writes the edited design with the changed nets'
# wires taken off. The route step routes those nets in a scratch session
# with every other net held, and the splice step copies their wiring into
# the edited database. The final report and GDS follow as the flow variant
# passed, and the new paths are timed again on the extracted parasitics.
R13_TOP_START = $(R12_TOP)
R13_TOP       = $(R13_DIR)/melfi_sic/results/asap7/melfi_sic/passed
R13_TOP_RPT   = $(R13_DIR)/melfi_sic/reports/asap7/melfi_sic/passed
R13_TOP_LOG   = $(R13_DIR)/melfi_sic/logs/asap7/melfi_sic/passed
r13_step      = $(r13_top_orfs) FLOW_VARIANT=passed ECO_STEP=$(1) ECO_INPUT=$(2) ECO_OUTPUT=$(3) $(4) \
	RUN_SCRIPT=eco/release_1_3/melfi_sic_passed.tcl RUN_LOG_NAME_STEM=passed_$(1) run > /dev/null

.PHONY: r13-melfi_sic
r13-melfi_sic: $(R13_TOP)/6_final.odb

$(R13_TOP)/6_final.odb: $(R13_TOP_START)/6_final.odb $(r12_part_views) eco/release_1_3/melfi_sic_passed.tcl eco/metal_eco.tcl eco/release_1_3/wire_shapes.tcl \
                        flow/common/signoff_view.tcl $(ECO_LIBS)
	rm -rf $(R13_TOP) $(R13_TOP_RPT)
	mkdir -p $(R13_TOP)/steps $(R13_TOP_RPT)
	$(call r13_step,edit,$(R13_TOP_START)/6_final.odb,$(R13_TOP)/steps/edit.odb,ECO_SPEF=$(R13_TOP_START)/6_final.spef)
	grep -h "^ECO" $(R13_TOP_LOG)/passed_edit.log
	for round in 1 2 3 4; do \
	  $(call r13_step,route,$(R13_TOP)/steps/edit.def,$(R13_TOP)/steps/route.def,ECO_OBSTACLES=$(R13_TOP)/steps/obstacles.txt); \
	  grep -h "^ECO\|DRT-0199" $(R13_TOP_LOG)/passed_route.log | tail -n 3; \
	  $(call r13_step,splice,$(R13_TOP)/steps/edit.odb,$(R13_TOP)/6_1_fill.odb,ECO_ROUTED=$(R13_TOP)/steps/route.def ECO_OBSTACLES=$(R13_TOP)/steps/obstacles.txt); \
	  grep -h "^ECO" $(R13_TOP_LOG)/passed_splice.log; \
	  if grep -q "^ECO DRC: 0 markers" $(R13_TOP_LOG)/passed_splice.log; then break; fi; \
	  [ $$round -lt 4 ] || { echo "ECO: markers on changed nets after four rounds"; exit 1; }; \
	done
	cp $(R13_TOP_START)/6_1_fill.sdc $(R13_TOP)/6_1_fill.sdc
	$(r13_top_orfs) FLOW_VARIANT=passed do-6_report do-gds
	$(call r13_step,timing,$(R13_TOP)/6_final.odb,$(R13_TOP)/6_final.odb,ECO_SPEF=$(R13_TOP)/6_final.spef)
	grep -h "^ECO" $(R13_TOP_LOG)/passed_timing.log
	$(call eco_timing,melfi_sic,$(R13_TOP),$(R13_TOP_RPT),$(r13_top_orfs),passed)

# The top's release 1.3 RTL synthesized with release 1.0's settings, the
# reference of its equivalence check
r13_synth = $(R13_DIR)/melfi_sic/results/asap7/melfi_sic/base/1_2_yosys.v

.PHONY: r13-synth
r13-synth: $(r13_synth)

$(r13_synth): $(R13_SRC)/patched
	$(call r13_orfs,melfi_sic) $@

# ----------------------------------------------------------------------------
# Wires and masks against release 1.2
# ----------------------------------------------------------------------------
# Every net whose wiring differs from release 1.2's top, with any clock net
# among them, and the clock arrival at each partition's clk pin before and
# after at SS and FF. The GDS of both releases compared layer by layer.
R13_WIRES = $(R13_DIR)/wires

r13_signatures = $(r13_top_orfs) NUM_CORES=1 FLOW_VARIANT=wires_$(1) ECO_ODB=$(2) SIGNATURES=$(abspath $(R13_WIRES))/$(1).txt \
	RUN_SCRIPT=eco/release_1_3/wire_signatures.tcl RUN_LOG_NAME_STEM=signatures_$(1) run > /dev/null

r13_arrival = $(r13_top_orfs) NUM_CORES=1 FLOW_VARIANT=arrival_$(1) ECO_CORNER=$(4) ECO_ODB=$(2) ECO_SPEF=$(3) \
	ARRIVAL_LABEL=$(1) ARRIVAL_REPORT=$(abspath $(R13_WIRES))/arrival_$(1)_$(4).txt \
	RUN_SCRIPT=eco/release_1_3/clock_arrival.tcl RUN_LOG_NAME_STEM=arrival_$(1)_$(4) run > /dev/null

.PHONY: r13-wires r13-gds-layers
r13-wires: $(R13_TOP)/6_final.odb
	rm -rf $(R13_WIRES)
	mkdir -p $(R13_WIRES)
	$(call r13_signatures,1_2,$(R13_TOP_START)/6_final.odb) & \
	$(call r13_signatures,1_3,$(R13_TOP)/6_final.odb) & \
	for corner in SS FF; do \
	  $(call r13_arrival,1_2,$(R13_TOP_START)/6_final.odb,$(R13_TOP_START)/6_final.spef,$$corner) & \
	  $(call r13_arrival,1_3,$(R13_TOP)/6_final.odb,$(R13_TOP)/6_final.spef,$$corner) & \
	done; \
	wait
	tclsh eco/release_1_3/wire_compare.tcl $(R13_WIRES)/1_2.txt $(R13_WIRES)/1_3.txt | tee $(R13_WIRES)/wires.rpt
	cmp -s <(sort $(R13_TOP_RPT)/passed_nets.txt) <(awk 'NR > 1 && !/^WIRES/ {print $$1}' $(R13_WIRES)/wires.rpt | sort) \
	  || { echo "WIRES FAIL: the changed wiring is not that of the changed nets"; exit 1; }
	paste $(R13_WIRES)/arrival_1_2_SS.txt $(R13_WIRES)/arrival_1_3_SS.txt $(R13_WIRES)/arrival_1_2_FF.txt $(R13_WIRES)/arrival_1_3_FF.txt \
	  | awk 'NF != 20 { bad = 1 } { printf "%-8s %-2s max %8.2f -> %8.2f  min %8.2f -> %8.2f | %-2s max %8.2f -> %8.2f  min %8.2f -> %8.2f ps\n", \
	      $$3, $$2, $$4, $$9, $$5, $$10, $$12, $$14, $$19, $$15, $$20 } END { exit bad || NR != 4 }' \
	  | tee $(R13_WIRES)/arrival.rpt

r13-gds-layers: $(R13_TOP)/6_final.odb
	mkdir -p $(R13_WIRES)
	$(r13_layers) $(R13_GDS_NAMES) $(R13_TOP_START)/6_final.gds $(R13_TOP)/6_final.gds | tee $(R13_WIRES)/gds_layers.rpt

# ----------------------------------------------------------------------------
# Top views and hand-off constraints
# ----------------------------------------------------------------------------
# The partition's views, GDS, netlist and parasitics are release 1.2's.
R13_VIEWS     = $(R13_DIR)/views
R13_HANDOFF   = $(R13_DIR)/handoff
r13_top_views = $(R13_VIEWS)/melfi_sic/melfi_sic.lef $(foreach corner,$(VIEW_CORNERS),$(R13_VIEWS)/melfi_sic/melfi_sic_$(corner).lib)
r13_top_sdc   = $(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),$(R13_HANDOFF)/melfi_sic/melfi_sic_$(mode)_$(corner).sdc))

$(r13_top_views) &: $(R13_TOP)/6_final.odb $(r12_part_views) flow/common/views.tcl
	mkdir -p $(R13_VIEWS)/melfi_sic
	for corner in $(VIEW_CORNERS); do \
	  $(r13_top_orfs) WORK_HOME=$(R13_VIEWS)/melfi_sic/work \
	    VIEW_LEVEL=melfi_sic VIEW_CORNER=$$corner VIEWS_DIR=$(R13_VIEWS)/melfi_sic \
	    VIEW_ODB=$(R13_TOP)/6_final.odb VIEW_SPEF=$(R13_TOP)/6_final.spef \
	    VIEW_SDC=constraints/melfi_sic/flow.sdc VIEW_LIBS_$$corner="$(R12_VIEWS)/sic_chain/sic_chain_$$corner.lib" \
	    RUN_SCRIPT=flow/common/views.tcl RUN_LOG_NAME_STEM=views_$$corner run > /dev/null; \
	done
	ls -l $(r13_top_views)

$(r13_top_sdc) &: $(R13_TOP)/6_final.odb $(r12_part_views) flow/common/mode_sdc.tcl flow/common/signoff_view.tcl \
                  $(ECO_LIBS) $(wildcard constraints/melfi_sic/*.sdc)
	mkdir -p $(R13_HANDOFF)/melfi_sic
	for mode in $(MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    $(r13_top_orfs) MODE=$$mode CORNER=$$corner FINAL_DIR=$(R13_TOP) \
	      SDC_LIBS_$$corner="$(R12_VIEWS)/sic_chain/sic_chain_$$corner.lib" \
	      HANDOFF_SDC=$(R13_HANDOFF)/melfi_sic/melfi_sic_$${mode}_$$corner.sdc \
	      RUN_SCRIPT=flow/common/mode_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_$${mode}_$$corner run > /dev/null; \
	  done; \
	done

.PHONY: r13-views r13-handoff
r13-views: $(r13_top_views)

r13-handoff: $(r13_top_views) $(r13_top_sdc) $(call r12_handoff_sdc,sic_chain)
	rm -rf $(R13_HANDOFF)/sic_chain
	mkdir -p $(R13_HANDOFF)/sic_chain
	cp $(R12_PARTITION)/6_final.gds $(R13_HANDOFF)/sic_chain/sic_chain.gds
	cp $(R12_PARTITION)/6_final.v $(R13_HANDOFF)/sic_chain/sic_chain.v
	cp $(R12_PARTITION)/6_final.spef $(R13_HANDOFF)/sic_chain/sic_chain.spef
	cp $(r12_part_views) $(call r12_handoff_sdc,sic_chain) $(R13_HANDOFF)/sic_chain/
	cp $(R13_TOP)/6_final.gds $(R13_HANDOFF)/melfi_sic/melfi_sic.gds
	cp $(R13_TOP)/6_final.v $(R13_HANDOFF)/melfi_sic/melfi_sic.v
	cp $(R13_TOP)/6_final.spef $(R13_HANDOFF)/melfi_sic/melfi_sic.spef
	cp $(r13_top_views) $(R13_HANDOFF)/melfi_sic/
	ls -l $(R13_HANDOFF)/sic_chain $(R13_HANDOFF)/melfi_sic

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Release 1.2's checks on the release 1.3 top with release 1.2's partition.
# The spare report reads the ECO's map of used spares, and the partition's
# report, unchanged, gives the count of each kind there.
R13_FLAT = FLAT_DIR=$(R13_DIR)/flat_timing FLAT_HANDOFF_DIR=$(R13_HANDOFF)/melfi_sic/flat \
	FLAT_TOP_NETLIST=build/signoff/melfi_sic_1_3/layout/final.v \
	FLAT_PARTITION_NETLIST=build/signoff/sic_chain_1_2/layout/final.v \
	FLAT_TOP_PARASITICS=build/signoff/melfi_sic_1_3/parasitics \
	FLAT_PARTITION_PARASITICS=build/signoff/sic_chain_1_2/parasitics \
	FLAT_TOP_SDC_DIR=$(R13_HANDOFF)/melfi_sic \
	BUDGET_DIR=$(R12_HANDOFF)/sic_chain BUDGET_ABSTRACT=$(R12_VIEWS)/sic_chain/sic_chain.lef \
	BUDGET_SIGNOFF_REPORT=build/signoff/sic_chain_1_2/report.json

.PHONY: r13-melfi_sic-checks
r13-melfi_sic-checks: $(R13_TOP)/6_final.odb $(r13_top_sdc) $(call r12_handoff_sdc,sic_chain)
	ODB=$(R13_TOP)/6_final.odb SPARE_MAP=$(R13_TOP_RPT)/passed_spares.map $(R12_SPARES_TOP) $(openroad) scripts/spare_report.tcl
	ODB=$(R12_PARTITION)/6_final.odb $(R12_SPARES_PARTITION) $(openroad) scripts/spare_report.tcl
	$(MAKE) --no-print-directory scan-shift SCAN_SHIFT_DIR=$(R13_DIR)/scan_shift \
	  TOP_NETLIST=$(R13_TOP)/6_final.v PARTITION_NETLIST=$(R12_PARTITION)/6_final.v
	$(MAKE) --no-print-directory flat-timing $(R13_FLAT)
	$(MAKE) --no-print-directory flat-budgets $(R13_FLAT)
	$(MAKE) --no-print-directory channel-widths CHANNEL_ODB=$(R13_TOP)/6_final.odb
	$(MAKE) --no-print-directory block-slvt-share SLVT_TOP_ODB=$(R13_TOP)/6_final.odb SLVT_PARTITION_ODB=$(R12_PARTITION)/6_final.odb

# ----------------------------------------------------------------------------
# Endpoint slack against release 1.2
# ----------------------------------------------------------------------------
# Every endpoint's worst setup and hold slack in each mode at SS and FF on
# both releases' tops, and every endpoint that lost more than 2 ps
R13_ENDPOINTS = $(R13_DIR)/endpoints

define r13_slack
	rm -rf $(R13_ENDPOINTS)/$(1)
	mkdir -p $(R13_ENDPOINTS)/$(1)
	for corner in SS FF; do \
	  for mode in $(MODES); do \
	    $(r13_top_orfs) NUM_CORES=2 FLOW_VARIANT=slack_$(1) \
	      ECO_MODE=$$mode ECO_CORNER=$$corner ECO_ODB=$(2) ECO_SPEF=$(3) \
	      SLACK_PREFIX=$(abspath $(R13_ENDPOINTS)/$(1))/$${mode}_$$corner \
	      RUN_SCRIPT=flow/common/endpoint_slack.tcl RUN_LOG_NAME_STEM=slack_$${mode}_$$corner run > /dev/null & \
	  done; \
	  wait; \
	done
endef

.PHONY: r13-endpoints
r13-endpoints: $(R13_TOP)/6_final.odb
	$(call r13_slack,1_2,$(R13_TOP_START)/6_final.odb,$(R13_TOP_START)/6_final.spef)
	$(call r13_slack,1_3,$(R13_TOP)/6_final.odb,$(R13_TOP)/6_final.spef)
	status=0; \
	for mode in $(MODES); do \
	  for corner in SS FF; do \
	    for check in setup hold; do \
	      echo "melfi_sic $$mode $$corner $$check"; \
	      tclsh scripts/endpoint_compare.tcl $(R13_ENDPOINTS)/1_2/$${mode}_$${corner}_$$check.txt \
	        $(R13_ENDPOINTS)/1_3/$${mode}_$${corner}_$$check.txt 2 2>&1 || status=1; \
	    done; \
	  done; \
	done > $(R13_ENDPOINTS)/melfi_sic.rpt; \
	cat $(R13_ENDPOINTS)/melfi_sic.rpt; \
	exit $$status

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# The spare map, GDS layer and function checks on their bad inputs, and the wire
# comparison on an empty list and on a clock net whose digest was altered.
r13-bad-inputs: r13-spare-bad-inputs r13-gds-bad-inputs r13-function-bad-inputs
	mkdir -p $(R13_DIR)/cases
	! tclsh eco/release_1_3/wire_compare.tcl /dev/null /dev/null | tee $(R13_DIR)/cases/wires_empty.log
	grep -q "^WIRES FAIL: no net" $(R13_DIR)/cases/wires_empty.log
	awk '$$2 == "CLOCK" && !done { $$4 = "0"; done = 1 } { print }' $(R13_WIRES)/1_2.txt > $(R13_DIR)/cases/clock_moved.txt
	tclsh eco/release_1_3/wire_compare.tcl $(R13_WIRES)/1_2.txt $(R13_DIR)/cases/clock_moved.txt | tee $(R13_DIR)/cases/wires_clock.log
	grep -q "^WIRES 1 of .* nets changed, 1 clock nets among them" $(R13_DIR)/cases/wires_clock.log
	@echo "r13-bad-inputs: every bad input rejected"

# ----------------------------------------------------------------------------
# Release 1.3
# ----------------------------------------------------------------------------
# make release-1.3, after make release-1.2, builds release 1.3 on release
# 1.2's top, runs melfi_sic_1_3 with and without the release bars, the
# checks, the wire, mask and endpoint comparisons with release 1.2, the
# own simulations on the release 1.3 RTL and the hand-off views.
R13_RESULT_DIR := $(R13_DIR)/release
R13_STEPS      := r13-melfi_sic r13-melfi_sic-signoff r13-melfi_sic-release r13-melfi_sic-checks \
                  r13-wires r13-gds-layers r13-endpoints r13-bad-inputs r13-handoff r13-own-simulations

.PHONY: release-1.3 r13-tally r13-bad-inputs $(addprefix step-,$(R13_STEPS))

step-r13-melfi_sic:
	$(call step,$(R13_RESULT_DIR),r13-melfi_sic,$(MAKE) --no-print-directory r13-melfi_sic r13-views $(r13_synth))

step-r13-melfi_sic-signoff: step-r13-melfi_sic
	$(call step,$(R13_RESULT_DIR),r13-melfi_sic-signoff,signoff run signoff/melfi_sic_1_3.toml -j $(THREADS))

step-r13-melfi_sic-release: step-r13-melfi_sic-signoff
	$(call step,$(R13_RESULT_DIR),r13-melfi_sic-release,signoff run signoff/melfi_sic_1_3.toml --release \
	  -j $(R12_HALF) --out $(R13_DIR)/release_bars/melfi_sic_1_3)

step-r13-melfi_sic-checks: step-r13-melfi_sic-signoff
	$(call step,$(R13_RESULT_DIR),r13-melfi_sic-checks,$(MAKE) --no-print-directory r13-melfi_sic-checks)

step-r13-wires: step-r13-melfi_sic
	$(call step,$(R13_RESULT_DIR),r13-wires,$(MAKE) --no-print-directory r13-wires)

step-r13-gds-layers: step-r13-melfi_sic
	$(call step,$(R13_RESULT_DIR),r13-gds-layers,$(MAKE) --no-print-directory r13-gds-layers)

step-r13-endpoints: step-r13-wires
	$(call step,$(R13_RESULT_DIR),r13-endpoints,$(MAKE) --no-print-directory r13-endpoints)

step-r13-bad-inputs: step-r13-gds-layers step-r13-wires
	$(call step,$(R13_RESULT_DIR),r13-bad-inputs,$(MAKE) --no-print-directory r13-bad-inputs)

step-r13-handoff: step-r13-melfi_sic-checks
	$(call step,$(R13_RESULT_DIR),r13-handoff,$(MAKE) --no-print-directory r13-handoff)

# The four-state reset check, BIST against faulty memories with the passed
# bit checked, and the hand-made mutants of the passed term, on the release
# 1.3 RTL
step-r13-own-simulations: step-r13-endpoints
	$(call step,$(R13_RESULT_DIR),r13-own-simulations,$(MAKE) --no-print-directory bist-fault reset-x \
	  RTL_DIR=$(R13_SRC)/rtl BENCH_DIR=$(R13_DIR)/own_simulations BIST_PASSED=1 && \
	  $(MAKE) --no-print-directory r13-mutants)

r13-tally: $(addprefix step-,$(R13_STEPS))
	$(call tally,$(addprefix $(R13_RESULT_DIR)/,$(addsuffix .result,$(R13_STEPS))))

release-1.3: $(R13_SRC)/patched
	rm -rf $(R13_RESULT_DIR)
	$(MAKE) --no-print-directory -j 2 r13-tally

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# The spine from the decode's spare cluster to the BIST controller's, with
# the changed nets, the used spares and the revision pair of bit 0
# highlighted (doc/images/melfi_sic_passed.png).
R13_IMAGE_AREA = 134 124 200 142

.PHONY: r13-images
r13-images: $(R13_TOP)/6_final.odb
	mkdir -p $(R13_DIR)/images
	QT_QPA_PLATFORM=offscreen ODB=$(R13_TOP)/6_final.odb CHANGED_NETS=$(R13_TOP_RPT)/passed_nets.txt \
	  SPARE_MAP=$(R13_TOP_RPT)/passed_spares.map AREA_UM="$(R13_IMAGE_AREA)" IMAGE=$(R13_DIR)/images/melfi_sic_passed_full.png \
	  MARKS=$(R13_DIR)/images/melfi_sic_passed.marks openroad -exit -no_init -gui eco/release_1_3/image_spine.tcl
	marks=(); \
	while read colour column row label; do \
	  marks+=(-stroke $$colour -fill none -draw "circle $$column,$$row $$((column + 40)),$$row" \
	    -stroke none -fill $$colour -draw "text $$((column - 40)),$$((row - 50)) '$${label//[\{\}]/}'"); \
	done < $(R13_DIR)/images/melfi_sic_passed.marks; \
	convert $(R13_DIR)/images/melfi_sic_passed_full.png -strokewidth 4 -font DejaVu-Sans -pointsize 28 "$${marks[@]}" -resize 1200x \
	  $(R13_DIR)/images/melfi_sic_passed.png

include eco/release_1_3/function.mk

include eco/release_1_3/layout_checks.mk
