# Speed grade of the build: reads flow/grades/$(GRADE).mk, base unless
# GRADE is given (make sg1066-TARGET in the top Makefile gives it).
ifndef GRADE_ROOT
GRADE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
GRADE ?= base
ifeq ($(wildcard $(GRADE_ROOT)/flow/grades/$(GRADE).mk),)
$(error no grade file flow/grades/$(GRADE).mk)
endif
include $(GRADE_ROOT)/flow/grades/$(GRADE).mk
endif
