# corr_partition settings that route the partition up to M7, into the top's layer;
# check_floorplan must reject them
include flow/corr_partition/config.mk
export MAX_ROUTING_LAYER = M7
