# Partition flow settings of the two-rotator grade

include $(dir $(lastword $(MAKEFILE_LIST)))../kvc_part/config.mk

export DESIGN_NAME     = kvc_part_n2
export DESIGN_NICKNAME = kvc_part_n2
