# fft constraints, mode half

set fft_mode half
source [file join [file dirname [file normalize [info script]]] fft_common.sdc]
