# REPAIR SETTINGS OF THE TOP
# In the flow's own mode scan_en into the slices cannot meet the functional period, and laypnr's
# setup repair otherwise stops at the worst end. The setting is kept in the design for every stage.
set_opt_config -close_reachable 1
