# ------------------------------------------------------------------
# ports.tcl    Port groups by edge and interface
# ------------------------------------------------------------------

# West edge, enqueue
set enq_inputs    [get_ports {enq_valid enq_data[*]}]
set enq_outputs   [get_ports {enq_ready enq_refuse_valid enq_refuse_data[*] enq_refuse_reason[*]}]

# East edge, dequeue and credit return
set deq_inputs    [get_ports {deq_credit deq_tx_empty}]
set deq_outputs   [get_ports {deq_valid deq_data[*]}]

# East edge, backpressure
set bp_inputs     [get_ports {bp_valid bp_data[*]}]

# North edge, AHB-Lite
set ahb_inputs    [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs   [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]

# South edge, TAP
set tap_inputs    [get_ports {tms tdi}]
set tap_outputs   [get_ports {tdo tdo_en}]

# South edge, scan
set scan_inputs   [get_ports {scan_in[*]}]
set scan_controls [get_ports {scan_en scan_mode}]
set scan_outputs  [get_ports {scan_out[*]}]
