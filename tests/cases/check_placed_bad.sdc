# Deliberately bad constraints for the placed design check
source constraints/func.sdc

# Name a port that does not exist
set_input_delay 100 -clock clk [get_ports lnk_rx_req_valdi]

# Leave the NIC's data inputs untimed
unset_input_delay -clock clk [get_ports nic_rx_data*]
