# RTL source lists

RTL_PACKAGE := rtl/pkg/lzo_pkg.sv
RTL_SOURCES := $(RTL_PACKAGE) $(sort $(wildcard rtl/common/*.sv) $(wildcard rtl/hash/*.sv) \
  $(wildcard rtl/engine/*.sv) $(wildcard rtl/link/*.sv) $(wildcard rtl/control/*.sv) \
  $(wildcard rtl/top/*.sv))
SIM_PRIMITIVES := $(sort $(wildcard sim/ecp5/*.v))
LPF := constraints/reach_lzo.lpf
