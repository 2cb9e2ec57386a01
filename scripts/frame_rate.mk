# QVGA frame rate on the RTL

FRAME_RATE_FPS ?= 30

.PHONY: frame-rate

frame-rate:
	PYTHON=$(PYTHON) scripts/frame_rate.sh --out build/frame_rate --fps $(FRAME_RATE_FPS)
