# Pin and supply tap tables

.PHONY: pin-table-selftest

PIN_TABLE_PY = $(abspath scripts/pin_table.py)

# Each bad case overlays pin_table_good with its own files, may list files to
# remove, and holds in expect a text that its FAIL line must contain. The
# good case must write every row of its rows file, one regular expression a
# line.
PIN_TABLE_CASE_DIR = tests/cases
PIN_TABLE_BAD_CASES = $(filter-out $(PIN_TABLE_CASE_DIR)/pin_table_good,$(wildcard $(PIN_TABLE_CASE_DIR)/pin_table_*))
PIN_TABLE_SELFTEST_DIR = build/pin_table_selftest

pin-table-selftest:
	@rm -rf $(PIN_TABLE_SELFTEST_DIR) && mkdir -p $(PIN_TABLE_SELFTEST_DIR)
	@failed=0; \
	for source in $(PIN_TABLE_CASE_DIR)/pin_table_good $(PIN_TABLE_BAD_CASES); do \
	  name=$$(basename $$source); work=$(PIN_TABLE_SELFTEST_DIR)/$$name; \
	  cp -r $(PIN_TABLE_CASE_DIR)/pin_table_good $$work && cp -r $$source/. $$work/; \
	  if [ -f $$work/remove ]; then (cd $$work && rm -f $$(cat remove)); fi; \
	  (cd $$work && python3 $(PIN_TABLE_PY) --def block.def --order pin_order.cfg --ir . --run 'the self-test' \
	    --out pins.rst) > $$work.log 2>&1; status=$$?; \
	  if [ $$name = pin_table_good ]; then \
	    missing=$$(while read -r row; do grep -qE -- "$$row" $$work/pins.rst 2>/dev/null || echo "$$row"; done \
	      < $$source/rows | head -1); \
	    if [ $$status -ne 0 ]; then echo "pin-table-selftest: FAIL $$name does not pass, see $$work.log"; failed=1; \
	    elif [ ! -s $$source/rows ] || [ -n "$$missing" ]; then \
	      echo "pin-table-selftest: FAIL $$name writes no row matching '$$missing' in $$work/pins.rst"; failed=1; \
	    else echo "pin-table-selftest: $$name passes with $$(wc -l < $$source/rows) expected rows"; fi; \
	  elif [ $$status -eq 0 ]; then \
	    echo "pin-table-selftest: FAIL $$name passes"; failed=1; \
	  else \
	    line=$$(grep "^pin table: FAIL" $$work.log | grep -F -f $$source/expect | head -1); \
	    if [ -s $$source/expect ] && [ -n "$$line" ]; then echo "pin-table-selftest: $$name fails as expected: $$line"; \
	    else echo "pin-table-selftest: FAIL $$name fails without the expected line, see $$work.log"; failed=1; fi; \
	  fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "pin-table-selftest: FAIL"; exit 1; fi; \
	echo "pin-table-selftest: PASS, $(words $(PIN_TABLE_BAD_CASES)) bad cases fail"
