# the core reset pin joins the enable of the group clock gates, so that they pass the first edge after
# power-up, whatever the two enable flops start at. after that edge the flops hold the enable high outside
# shift, so a change of the pin never changes it. checks/power_up.sh asserts that in simulation
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_clocks.u_group_gate_*.u_icg"]
modes = ["func"]
reason = "the reset pin opens the group clock gates only before the enable flops first load, and never changes their enable after that edge"
