# Top flow settings of the two-rotator grade

include $(dir $(lastword $(MAKEFILE_LIST)))../kvc_top/config.mk

export DESIGN_NAME     = kvc_top_n2
export DESIGN_NICKNAME = kvc_top_n2
export TOP_PARTITION   = kvc_part_n2
