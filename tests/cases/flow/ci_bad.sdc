source [file join [file dirname [info script]] .. .. .. flow constraints carrier_equalizer.sdc]

# A port that the partition lacks, and an input left without its delay
set_load 0.01 [get_ports cfg_enable]
unset_input_delay -clock clk [get_ports cfg_run]
