.PHONY: all
all: bank-place top-place

include $(sort $(wildcard mk/*.mk))
