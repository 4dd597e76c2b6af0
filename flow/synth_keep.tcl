# Wrappers keep their boundaries under the names elaboration gave them
setattr -mod -set keep_hierarchy 1 clock_gate* sync_2ff* sync_chain* reset_sync* sector_bank* syndrome_store*

# Registers as the RTL declares them
# The equivalence check matches registers by name. Yosys otherwise folds
# small arrays into wide memory words under new names and recodes the RS
# solver's state one-hot (run R19), so memories are mapped to flops here,
# before the generic passes, and that state keeps its encoding.
setattr -set fsm_encoding {"none"} rs_solver*/w:state
memory_collect
memory_map
