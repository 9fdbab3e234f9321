# ldpc constraints, mode sync

set ldpc_mode sync
source [file join [file dirname [file normalize [info script]]] ldpc_common.sdc]
