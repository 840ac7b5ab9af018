include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/../../../flow/config.mk

# the platform's default halo, which leaves 20 um of rows in a 100 um channel
export MACRO_PLACE_HALO = 40 40
