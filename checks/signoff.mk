# Sign-off of the hand-off build

CORNERS         ?= slow typ fast
SIGNOFF_OUT     ?= build/signoff/$(DESIGN)
SIGNOFF_FLAGS   ?=
IR_DIR          ?= $(SIGNOFF_OUT)/ir
FINAL_DB         = $(BUILD_DIR)/6_final.odb
SIGNOFF_SUMMARY  = $(LOG_DIR)/signoff_summary.txt

.PHONY: signoff check-insertion check-current check-routing

# Insertion delay and core clock trunk, one session for each corner
check-insertion:
	mkdir -p $(LOG_DIR)
	status=0; for corner in $(CORNERS); do \
	    CORNER=$$corner $(OPENROAD) checks/insertion_delay.tcl 2>&1 | tee $(LOG_DIR)/check_insertion_$$corner.log \
	        || status=1; \
	done; exit $$status

# Supply current density from the sign-off run's currents
check-current:
	mkdir -p $(LOG_DIR)
	$(PYROAD) checks/current_density.py $(FINAL_DB) $(IR_DIR) 2>&1 | tee $(LOG_DIR)/check_current.log

# Signal and clock wires on Metal1 to Metal5, ports on bond pads
check-routing:
	mkdir -p $(LOG_DIR)
	$(PYROAD) checks/routing_layers.py $(FINAL_DB) 2>&1 | tee $(LOG_DIR)/check_routing.log

# Record one item's verdict and go on to the next
define signoff_item
if $(2); then verdict=PASS; else verdict=FAIL; fi; \
printf '%-5s %s\n' $$verdict "$(1)" >> $(SIGNOFF_SUMMARY);
endef

# Every item, then the summary
# The sign-off run counts as passed only with the verdict SIGNOFF PASS,
# because OPEN and PARTIAL also exit with 0.
signoff: handoff
	mkdir -p $(LOG_DIR)
	rm -f $(SIGNOFF_SUMMARY)
	$(call signoff_item,signoff run,signoff run signoff/$(DESIGN).toml -D build=$(BUILD_DIR) -j $(THREADS) \
	    --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) 2>&1 | tee $(LOG_DIR)/signoff_run.log \
	    && grep -q '^SIGNOFF PASS' $(LOG_DIR)/signoff_run.log)
	$(call signoff_item,scan shift,$(MAKE) --no-print-directory check-scan ODB=$(FINAL_DB) NETLIST=)
	$(call signoff_item,four-state reset,$(MAKE) --no-print-directory check-reset ODB=$(FINAL_DB) NETLIST=)
	$(foreach corner,$(CORNERS),$(call signoff_item,insertion delay $(corner),$(MAKE) --no-print-directory \
	    check-insertion CORNERS=$(corner)))
	$(call signoff_item,current density,$(MAKE) --no-print-directory check-current)
	$(call signoff_item,routing layers,$(MAKE) --no-print-directory check-routing)
	$(call signoff_item,floorplan,$(MAKE) --no-print-directory check-floorplan CHECK_DB=$(FINAL_DB))
	@echo "sign-off summary"
	@cat $(SIGNOFF_SUMMARY)
	@! grep -q '^FAIL' $(SIGNOFF_SUMMARY)
