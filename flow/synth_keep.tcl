# Wrappers keep their boundaries under the names elaboration gave them
setattr -mod -set keep_hierarchy 1 clock_gate* sync_2ff* sync_chain* reset_sync* sector_bank* syndrome_store*
