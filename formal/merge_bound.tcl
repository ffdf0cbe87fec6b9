# SOURCES
set rtl $::env(MUTANT_RTL)
set proofs $::env(MUTANT_PROOFS)
yosys read_slang --top merge_bound -G WAIT_LIMIT=$::env(MERGE_WAIT_LIMIT) $rtl/top/chain_merge.sv $proofs/merge_bound.sv
yosys hierarchy -top merge_bound

# MODEL
# The merge's own assertions are left out.
yosys proc
yosys opt_clean
yosys delete t:\$check c:u_merge.* %i
yosys select -assert-count 1 t:\$check c:register_wait_bounded %i
