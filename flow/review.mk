# Stricter antenna check and review pictures

.PHONY: antenna-strict placed-picture routed-picture congestion-picture hold-report

# Stricter antenna check
# Ratios up to 1.1 times a rule's limit (220 against 200 for metal) are listed and pass, higher ones fail.
ANTENNA_GDS ?= $(FLOW_RESULTS)/6_final.gds
ANTENNA_ODB ?= $(basename $(ANTENNA_GDS)).odb
ANTENNA_DIR ?= $(FDE_ROOT)/build/review/antenna
ANTENNA_THREADS ?= 4

antenna-strict:
	$(FDE_ROOT)/scripts/antenna_strict.sh $(ANTENNA_GDS) $(ANTENNA_ODB) fde $(ANTENNA_DIR) $(ANTENNA_THREADS)

# Review pictures
# The run's name goes into each caption: pass REVIEW_RUN=<run> for a variant that holds a named run.
REVIEW_RUN ?= $(FLOW_VARIANT)
REVIEW_DIR ?= $(FDE_ROOT)/build/review/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/fde/$(FLOW_VARIANT)

# Cells are coloured on the final database, since the clock tree and hold buffers don't exist at placement
placed-picture:
	mkdir -p $(REVIEW_DIR)
	DUMP_ODB=$(FLOW_RESULTS)/6_final.odb DUMP_FILE=$(REVIEW_DIR)/cells.dump \
		openroad -no_init -exit $(FDE_ROOT)/scripts/layout_dump.tcl
	klayout -zz -r $(FDE_ROOT)/flow/picture.py -rd kind=placed -rd cells=$(REVIEW_DIR)/cells.dump \
		-rd title="$(REVIEW_RUN): placement of the final database (6_final.odb) by unit" \
		-rd out=$(FDE_ROOT)/doc/placed.png

routed-picture:
	klayout -zz -r $(FDE_ROOT)/flow/picture.py -rd kind=routed -rd design=$(FLOW_RESULTS)/6_final.def \
		-rd lefs="$(PICTURE_LEFS)" -rd title="$(REVIEW_RUN): signal wiring of 6_final.def" -rd out=$(FDE_ROOT)/doc/routed.png

# The heat map exists only in the router's GUI, so the script routes 5_1_grt.odb again under a virtual display
congestion-picture:
	mkdir -p $(REVIEW_DIR)
	rm -f $(FLOW_REPORTS)/5_congestion_Metal*.csv
	xvfb-run -a $(ORFS) run RUN_SCRIPT=$(FDE_ROOT)/flow/congestion.tcl RUN_LOG_NAME_STEM=5_congestion OR_ARGS=-gui
	DUMP_ODB=$(FLOW_RESULTS)/5_1_grt.odb DUMP_FILE=$(REVIEW_DIR)/grt.dump \
		openroad -no_init -exit $(FDE_ROOT)/scripts/layout_dump.tcl
	klayout -zz -r $(FDE_ROOT)/flow/picture.py -rd kind=congestion \
		-rd heatmaps="$$(ls $(FLOW_REPORTS)/5_congestion_Metal*.csv)" \
		-rd cells=$(REVIEW_DIR)/grt.dump -rd out=$(FDE_ROOT)/doc/congestion.png \
		-rd title="$(REVIEW_RUN): global route of 5_1_grt.odb, share of each tile's tracks used or held back"

# Hold buffers of the final layout by the unit that they delay
hold-report:
	HOLD_ODB=$(FLOW_RESULTS)/6_final.odb openroad -no_init -exit $(FDE_ROOT)/scripts/hold_buffers.tcl | grep "^hold buffers"
