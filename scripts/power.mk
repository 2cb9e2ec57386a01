# Power analysis of the released layout

RTL_ACTIVITY_OUT ?= build/rtl-activity
RTL_ACTIVITY_RUN ?= +test=workload

.PHONY: rtl-activity

rtl-activity:
	$(PYTHON) scripts/rtl_activity.py --out $(RTL_ACTIVITY_OUT) --plusargs "$(RTL_ACTIVITY_RUN)"
