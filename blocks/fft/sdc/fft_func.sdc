# fft constraints, mode func

set fft_mode func
source [file join [file dirname [file normalize [info script]]] fft_common.sdc]
