# Every result is rebuilt from the committed files: see README.rst.

BUILD ?= build
THREADS ?= 8

.PHONY: all
all: bench

include tools/tools.mk
-include tb/tb.mk
-include model/model.mk
-include flow/flow.mk
