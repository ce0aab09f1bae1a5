# ----------------------------------------------------------------------------
# ir_drop.mk  Static IR drop of the melfi_sic top level
# ----------------------------------------------------------------------------

IR_DIR        ?= build/ir_work
IR_ODB        ?= build/melfi_sic/results/asap7/melfi_sic/eco/6_final.odb
IR_SPEF       ?= build/melfi_sic/results/asap7/melfi_sic/eco/6_final.spef
IR_CONFIG      = signoff/melfi_sic.toml
IR_THREADS     = 4

# The top's share of the specification's 3%. Each partition keeps 1%.
IR_LIMIT_PCT   = 2

# Typical corner of the kit
IR_SUPPLY_V    = $(shell sed -n 's/^export TC_VOLTAGE *= *//p' $(PLATFORM_DIR)/config.mk)
IR_LIBERTY     = $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_TT_nldm_2*.lib*) \
	build/views/sic_chain/sic_chain_TT.lib

# Partition power from its own sign-off report at TT on the bench workload,
# with the measured share of its two memories. The specification's 2 mW is
# the least a memory is taken at.
IR_PARTITION_REPORT ?= build/signoff/sic_chain/report.json
IR_MEMORIES          = 2
IR_MEMORY_MIN_MW     = 2

.PHONY: ir-drop-top ir-drop-top-bad

ir_sites = python3 -c 'import sys, tomllib; \
	sources = tomllib.load(open(sys.argv[1], "rb"))["power"]["sources"]; \
	print("\n".join(f"{net} {layer} {x} {y}" for net in sources for layer, x, y in sources[net]))'

# A figure of the partition's report, scaled; a missing report or figure
# stops the recipe.
ir_partition_figure = python3 -c 'import json, sys; \
	print(float(sys.argv[3]) * json.load(open(sys.argv[1]))["figures"][sys.argv[2]])' $(IR_PARTITION_REPORT)

# Output folder, sites file, scale of the partition's power
ir_check = $(if $(IR_SUPPLY_V),,$(error no TC_VOLTAGE in $(PLATFORM_DIR)/config.mk)) \
	partition_mw=$$($(ir_partition_figure) power_mw $(3)); \
	memory_mw=$$($(ir_partition_figure) macro_power_mw 1); \
	ODB=$(IR_ODB) SPEF=$(IR_SPEF) SDC=constraints/melfi_sic/func.sdc \
	PLATFORM_DIR=$(PLATFORM_DIR) LAYER_RC=flow/melfi_sic/layer_rc.tcl LIBERTY="$(IR_LIBERTY)" \
	SITES=$(2) SUPPLY_V=$(IR_SUPPLY_V) LIMIT_PCT=$(IR_LIMIT_PCT) OUTPUT_DIR=$(1) \
	PARTITION_MASTER=sic_chain PARTITION_MW=$$partition_mw MEMORY_MW=$$memory_mw \
	MEMORIES=$(IR_MEMORIES) MEMORY_MIN_MW=$(IR_MEMORY_MIN_MW) \
	openroad -exit -no_init -threads $(IR_THREADS) scripts/ir_drop_top.tcl > $(1)/ir_drop.log 2>&1

# Fed at the bump sites of the top's sign-off configuration
ir-drop-top:
	mkdir -p $(IR_DIR)
	$(ir_sites) $(IR_CONFIG) > $(IR_DIR)/sites.txt
	$(call ir_check,$(IR_DIR),$(IR_DIR)/sites.txt,1) \
	  || { grep -E "^IR |ERROR|^Error" $(IR_DIR)/ir_drop.log; exit 1; }
	grep "^IR " $(IR_DIR)/ir_drop.log

# Bad input
# The first site of each rail alone, with four times the partition power,
# must take both rails over the limit, every site still on its strap.
IR_BAD_DIR = $(IR_DIR)/bad

ir-drop-top-bad:
	rm -rf $(IR_BAD_DIR)
	mkdir -p $(IR_BAD_DIR)
	$(ir_sites) $(IR_CONFIG) | awk '!seen[$$1]++' > $(IR_BAD_DIR)/sites.txt
	! ( $(call ir_check,$(IR_BAD_DIR),$(IR_BAD_DIR)/sites.txt,4) )
	grep "^IR " $(IR_BAD_DIR)/ir_drop.log
	grep -q "^IR FAIL VDD worst drop .* limit $(IR_LIMIT_PCT)%" $(IR_BAD_DIR)/ir_drop.log
	grep -q "^IR FAIL VSS worst drop .* limit $(IR_LIMIT_PCT)%" $(IR_BAD_DIR)/ir_drop.log
	! grep -q "lies on no M9 shape" $(IR_BAD_DIR)/ir_drop.log
	@echo "ir-drop-top-bad: the single-site grid rejected"
