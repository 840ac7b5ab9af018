include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/../../../flow/m512/config.mk

# the platform's default halo, which leaves no row in a 57.80 um channel
export MACRO_PLACE_HALO = 40 40
