# The outline held to a starting utilization that no netlist of this RTL reaches.
set frozen_utilization 0.50
