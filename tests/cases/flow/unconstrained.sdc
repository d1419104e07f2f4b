# The partition's constraints without the budget of trn_advance
source constraints/hte_channel.func.sdc
unset_output_delay -clock core_clk [get_ports trn_advance]
