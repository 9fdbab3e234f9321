# ldpc constraints, mode func

set ldpc_mode func
source [file join [file dirname [file normalize [info script]]] ldpc_common.sdc]
