# Hand-off views for chip integration

VIEWS_ODB ?= build/flow/results/ihp-sg13g2/fde/base/6_final.odb
VIEWS_GDS ?= $(basename $(VIEWS_ODB)).gds
VIEWS_DIR ?= build/views
VIEWS_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_MODES = func shift

# Parasitics
# extract takes them from the routing at each corner. placement estimates them on a database that is not routed
# yet, for early timing models, and writes no SPEF.
VIEWS_PARASITICS ?= extract
VIEWS_SPEF = $(if $(filter extract,$(VIEWS_PARASITICS)),$(VIEWS_CORNERS:%=$(VIEWS_DIR)/fde_%.spef))

# Constraints of each mode, as the sign-off configuration reads them
VIEWS_SDC_func = constraints/func.sdc constraints/fde.sdc
VIEWS_SDC_shift = constraints/shift.sdc constraints/fde.sdc
VIEWS_SDC_FILES = $(sort $(VIEWS_SDC_func) $(VIEWS_SDC_shift))

VIEWS_OPENROAD = VIEWS_ODB=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS_DIR) VIEWS_PARASITICS=$(VIEWS_PARASITICS) \
	openroad -no_init -no_splash -threads 8 -exit
VIEWS_LOAD = flow/views_load.tcl

.PHONY: views views-layout views-timing views-check views-database

views: views-check $(VIEWS_DIR)/fde.gds
	@echo "views: built in $(VIEWS_DIR) from $(VIEWS_ODB)"
	@cat $(VIEWS_DIR)/work/clock_*.txt $(VIEWS_DIR)/work/check_*.txt

views-layout: $(VIEWS_DIR)/fde.lef $(VIEWS_DIR)/fde.v $(VIEWS_DIR)/fde_power.v

views-timing: $(VIEWS_CORNERS:%=$(VIEWS_DIR)/fde_%.lib) $(VIEWS_SPEF) $(VIEWS_MODES:%=$(VIEWS_DIR)/fde_%.sdc)

views-check: views-layout views-timing $(VIEWS_CORNERS:%=$(VIEWS_DIR)/work/check_%.txt)

# Record the source database
# Every view depends on this record, which changes only with the database's path, size or time, so a new
# database remakes the views. A missing database stops here.
$(VIEWS_DIR)/database.txt: views-database
	@mkdir -p $(VIEWS_DIR)/work
	@if [ ! -f $(VIEWS_ODB) ]; then echo "views: no database at $(VIEWS_ODB)"; exit 1; fi
	@echo "$(VIEWS_ODB) $$(stat -c '%s %Y' $(VIEWS_ODB)) $(VIEWS_PARASITICS)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Copy the layout
# The GDS must come from the same run as the database, so one older than the database stops the copy.
$(VIEWS_DIR)/fde.gds: $(VIEWS_DIR)/database.txt $(wildcard $(VIEWS_GDS))
	@if [ ! -f $(VIEWS_GDS) ]; then echo "views: no GDS at $(VIEWS_GDS)"; exit 1; fi
	@if [ $(VIEWS_ODB) -nt $(VIEWS_GDS) ]; then echo "views: $(VIEWS_GDS) is older than $(VIEWS_ODB)"; exit 1; fi
	cp $(VIEWS_GDS) $@

# Write the abstract and the netlists
$(VIEWS_DIR)/fde.lef $(VIEWS_DIR)/fde.v $(VIEWS_DIR)/fde_power.v &: $(VIEWS_DIR)/database.txt flow/views_layout.tcl
	set -o pipefail; $(VIEWS_OPENROAD) flow/views_layout.tcl 2>&1 | tee $(VIEWS_DIR)/work/layout.log \
		|| { rm -f $(VIEWS_DIR)/fde.lef $(VIEWS_DIR)/fde.v $(VIEWS_DIR)/fde_power.v; exit 1; }

# Extract each corner and write its timing model
# Each corner has a session of its own, because with several corners loaded the fast model gets the slow
# clock-to-output.
$(VIEWS_DIR)/fde_%.lib: $(VIEWS_DIR)/database.txt $(VIEWS_LOAD) flow/views_corner.tcl $(VIEWS_SDC_func)
	set -o pipefail; VIEWS_CORNER=$* VIEWS_SDC="$(VIEWS_SDC_func)" $(VIEWS_OPENROAD) flow/views_corner.tcl 2>&1 \
		| tee $(VIEWS_DIR)/work/corner_$*.log || { rm -f $@ $(VIEWS_DIR)/fde_$*.spef; exit 1; }

$(VIEWS_DIR)/fde_%.spef: $(VIEWS_DIR)/fde_%.lib
	@if [ ! -f $@ ]; then echo "views: no $@ was extracted from $(VIEWS_ODB)"; exit 1; fi

# Write the constraints of each mode
# They are read at the slow corner, whose parasitics place the mean clock arrival that the port budgets count from.
$(VIEWS_DIR)/fde_%.sdc: $(VIEWS_DIR)/fde_slow_1p08V_125C.lib $(VIEWS_LOAD) flow/views_mode.tcl $(VIEWS_SDC_FILES)
	set -o pipefail; VIEWS_CORNER=slow_1p08V_125C VIEWS_MODE=$* VIEWS_SDC="$(VIEWS_SDC_$*)" \
		$(VIEWS_OPENROAD) flow/views_mode.tcl 2>&1 | tee $(VIEWS_DIR)/work/mode_$*.log || { rm -f $@; exit 1; }

# Check each timing model
# OpenSTA and Yosys must read it without a message. Each model is timed against the netlist with its corner's
# parasitics, and the fast one against the slow one.
VIEWS_SLOW_CHECK = $(VIEWS_DIR)/work/check_slow_1p08V_125C.txt
VIEWS_CHECK_SPEF = $(if $(filter extract,$(VIEWS_PARASITICS)),$(VIEWS_DIR)/fde_%.spef)
$(VIEWS_DIR)/work/check_fast_1p32V_m40C.txt: $(VIEWS_SLOW_CHECK)

$(VIEWS_DIR)/work/check_%.txt: $(VIEWS_DIR)/fde_%.lib $(VIEWS_CHECK_SPEF) $(VIEWS_DIR)/fde.lef $(VIEWS_DIR)/fde.v \
		flow/views_check.tcl
	rm -f $@
	set -o pipefail; VIEWS_CORNER=$* VIEWS_DIR=$(VIEWS_DIR) $(if $(filter fast%,$*),VIEWS_SLOW_CHECK=$(VIEWS_SLOW_CHECK)) \
		sta -no_init -no_splash -threads 4 -exit flow/views_check.tcl 2>&1 | tee $(VIEWS_DIR)/work/check_$*.log
	@if grep -E -n -i 'warning|error' $(VIEWS_DIR)/work/check_$*.log; then \
		echo "views: OpenSTA gave warnings in the check of fde_$*.lib"; rm -f $@; exit 1; fi
	@yosys -q -p 'read_liberty -lib $(VIEWS_DIR)/fde_$*.lib' > $(VIEWS_DIR)/work/yosys_$*.log 2>&1 \
		|| { cat $(VIEWS_DIR)/work/yosys_$*.log; rm -f $@; exit 1; }
	@if [ -s $(VIEWS_DIR)/work/yosys_$*.log ]; then cat $(VIEWS_DIR)/work/yosys_$*.log; \
		echo "views: Yosys gave messages on fde_$*.lib"; rm -f $@; exit 1; fi
	@echo "views: fde_$*.lib read by OpenSTA and Yosys"
