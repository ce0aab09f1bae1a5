# ----------------------------------------------------------------------------
# bench.mk  Release 1.1 testbench on the patched sources
# ----------------------------------------------------------------------------

ECO_BENCH_DIR    := $(ECO_DIR)/bench
ECO_BENCH_DESIGN := designs/melfi_sic_eco.json
ECO_BENCH_FILES   = $(ECO_SRC)/tb/ring_host.sv $(ECO_SRC)/tb/melfi_sic_tb.sv

.PHONY: eco-bench

# Kit cells of the patched RTL, renamed and with their SDF nets tied to the
# pins, as for release 1.0's bench
$(ECO_BENCH_DIR)/kit_cells.v: $(ECO_SRC)/patched
	mkdir -p $(ECO_BENCH_DIR)
	awk '/^`ifdef _udp_def_altos_latch_/,/^`endif/' $(KIT_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v > $@.tmp
	for cell in $$(grep -ho '[A-Za-z0-9]*_ASAP7_75t_L' $(ECO_RTL) | sort -u | sed 's/_L$$/_R/'); do \
	  awk -v head="module $$cell " 'index($$0, head) == 1 {keep = 1} keep {print} /^endmodule/ {keep = 0}' \
	    $(KIT_MODELS)/*.v >> $@.tmp; \
	done
	sed 's/_ASAP7_75t_R/_ASAP7_75t_L/g; s/delayed_\([A-Z0-9]*\)/\1/g' $@.tmp > $@
	rm $@.tmp

$(ECO_BENCH_DIR)/melfi_sic_tb: $(ECO_SRC)/patched $(ECO_BENCH_DIR)/kit_cells.v tests/fakeram_256x64.v
	$(VERILATOR) --top-module melfi_sic_tb --Mdir $(ECO_BENCH_DIR)/top \
	  $(ECO_RTL) $(ECO_BENCH_DIR)/kit_cells.v tests/fakeram_256x64.v $(ECO_BENCH_FILES)
	cp $(ECO_BENCH_DIR)/top/Vmelfi_sic_tb $@

# Every run of the design's bench section. A run passes when its last line
# before Verilator's own report is BENCH PASS and no line says BENCH FAIL.
eco-bench: $(ECO_BENCH_DIR)/melfi_sic_tb
	@rm -f $(ECO_BENCH_DIR)/*.log; \
	failed=0; \
	runs=$$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(ECO_BENCH_DESIGN) | tr ' ' ','); \
	[ -n "$$runs" ] || { echo "no runs in $(ECO_BENCH_DESIGN)"; exit 1; }; \
	for run in $$runs; do \
	  log=$(ECO_BENCH_DIR)/$$(echo $$run | tr -d '+').log; \
	  start=$$(date +%s.%N); \
	  $< $$(echo $$run | tr ',' ' ') +period_ns=$(BENCH_PERIOD) > $$log 2>&1 || true; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  verdict=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ "$$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    printf '%-22s pass     %5.2f s\n' $$(echo $$run | tr -d '+') $$seconds; \
	  else \
	    printf '%-22s FAIL     %5.2f s  %s\n' $$(echo $$run | tr -d '+') $$seconds $$log; failed=1; \
	  fi; \
	done; \
	grep -h '^FIGURE' $(ECO_BENCH_DIR)/*.log | sort -u; \
	exit $$failed
