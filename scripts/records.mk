# ============================================================================
# records.mk : records name no folder of one machine
# ============================================================================
# A record or document must name folders relative to the checkout
# (build/...), so an absolute path with two or more parts, or one under
# HOME, fails the check wherever it stands in runs/ and doc/.
RECORD_FOLDERS      ?= runs doc
RECORD_PATH_PATTERN := (^|[^[:alnum:]._$$}/-])((/[[:alnum:]._+-]+){2,}|~/)

.PHONY: records-paths records-paths-fault
records-paths:
	@if grep -rnIE '$(RECORD_PATH_PATTERN)' $(RECORD_FOLDERS); then \
	  echo "records-paths: absolute machine paths above"; exit 1; fi
	@echo "records-paths: no absolute path in $(RECORD_FOLDERS)"

# A copy of the folders with one machine path planted in a record must fail
RECORD_FAULT_DIR := $(BUILD)/check/records

records-paths-fault:
	rm -rf $(RECORD_FAULT_DIR) && mkdir -p $(RECORD_FAULT_DIR)
	cp -r $(RECORD_FOLDERS) $(RECORD_FAULT_DIR)/
	sed -i '$$a Folder ``/data/runs/w3/build/signoff``.' $(RECORD_FAULT_DIR)/runs/README.rst
	@if $(MAKE) --no-print-directory -C $(RECORD_FAULT_DIR) -f $(PROJECT)/scripts/records.mk records-paths \
	     > $(RECORD_FAULT_DIR)/check.log 2>&1; then \
	  cat $(RECORD_FAULT_DIR)/check.log; echo "records-paths-fault: the planted path passed"; exit 1; fi
	grep -F 'runs/README.rst' $(RECORD_FAULT_DIR)/check.log
	@echo "records-paths-fault: the planted path fails as expected"
