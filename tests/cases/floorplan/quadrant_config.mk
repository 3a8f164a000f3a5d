include $(dir $(lastword $(MAKEFILE_LIST)))../../../flow/quadrant/config.mk

export MAX_ROUTING_LAYER = TopMetal1
