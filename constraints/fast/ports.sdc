# Cubeb-TRK speed grade port budgets, shares of the 7.636 ns core period

# Set drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [concat [all_inputs] [all_outputs]]

# Count budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_ref [at_mean_arrival core_clk]
set host_ref [at_mean_arrival host_clk]

# Choose the outside share of each interface
if {$mode eq "shift"} {
    set smp_budget 16.0
    set reg_budget 16.0
    set irq_budget 16.0
    set scan_budget 16.0
} else {
    set smp_budget 4.964
    set reg_budget 8.0
    set irq_budget 3.437
    set scan_budget 3.055
}

# Budget the sample ingest, west edge
set smp_inputs [get_ports {smp_data[*] smp_strobe smp_epoch}]
set_input_delay {*}$core_ref -max $smp_budget $smp_inputs
set_input_delay {*}$core_ref -min 0.0 $smp_inputs
set_output_delay {*}$core_ref -max $smp_budget [get_ports smp_armed]
set_output_delay {*}$core_ref -min 0.0 [get_ports smp_armed]

# Budget the register port, east edge
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_err reg_rdata[*]}]
set_input_delay {*}$host_ref -max $reg_budget $reg_inputs
set_input_delay {*}$host_ref -min 0.0 $reg_inputs
set_output_delay {*}$host_ref -max $reg_budget $reg_outputs
set_output_delay {*}$host_ref -min 0.0 $reg_outputs

# Budget the interrupts, east edge
set irq_outputs [get_ports {irq_done irq_status[*]}]
set_output_delay {*}$core_ref -max $irq_budget $irq_outputs
set_output_delay {*}$core_ref -min 0.0 $irq_outputs

# Budget the scan ports, south edge, with chain 7 on the host clock
set scan_core_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_ref -max $scan_budget $scan_core_inputs
set_input_delay {*}$core_ref -min 0.0 $scan_core_inputs
set_input_delay {*}$host_ref -max $scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}$host_ref -min 0.0 [get_ports {scan_in[7]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_ref -max $scan_budget $scan_core_outputs
set_output_delay {*}$core_ref -min 0.0 $scan_core_outputs
set_output_delay {*}$host_ref -max $scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$host_ref -min 0.0 [get_ports {scan_out[7]}]
