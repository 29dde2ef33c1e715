# nets routed afresh at the end of the ECO stage: sign-off's extraction read each in two parts from the DEF
set eco_reroute_nets {}
