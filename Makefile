FLOW_HOME ?= /opt/orfs/flow

.DEFAULT_GOAL := place
.DELETE_ON_ERROR:

include flow/partitions.mk
include flow/top.mk
include tests/checks.mk
