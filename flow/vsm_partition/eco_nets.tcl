# nets routed afresh at the end of the ECO stage: sign-off's extraction read each in two parts from the DEF
# (parasitics check on layout run 51)
set eco_reroute_nets {spare_35_tie_1}
