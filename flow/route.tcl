# Sibuyan-HRQ global routing settings

# Keep the tree on M4 and above, and every net at or below M7
set_routing_layers -signal M2-M7 -clock M4-M7
