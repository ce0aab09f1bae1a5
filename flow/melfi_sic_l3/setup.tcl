# ----------------------------------------------------------------------------
# setup.tcl  Settings of the melfi_sic_l3 top level
# ----------------------------------------------------------------------------
# Sourced by every hook of this level. The derivative keeps the partitions'
# places, the pin plan and the chains of melfi_sic, and places its own
# partition.

source $::env(PROJECT_ROOT)/flow/melfi_sic/setup.tcl

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
set ::partition_master $::env(PARTITION_MASTER)

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Partition chain 0 is held short for the ring segment, and chains 1 to 3
# share the rest. The lengths are those that the partition's scan stitch
# reports. The top's segments fill every chain to a common length.
set ::partition_chain_lengths {1384 1553 1553 1553}
set ::scan_chain_limit        1600
