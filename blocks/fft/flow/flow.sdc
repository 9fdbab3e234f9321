# fft flow constraints

# The flow copies this file into its results folder, away from the files
# that the mode's SDC sources beside it, so read that SDC where it stands.
read_sdc $::env(FFT_SDC)
