# Spare cells of release 1.2

.PHONY: check-spares spare-table check-spares-selftest

SPARES_DEF ?= build/ldpc_dec_eco2/final/ldpc_dec.def
SPARES_NETLIST ?= build/ldpc_dec_eco2/final/ldpc_dec.v
SPARES_SYNTH ?= $(SYNTH_NETLIST)
SPARES_DB ?= $(ECO2_RESULTS)/6_final.odb
SPARES_DONT_TOUCH ?= build/ldpc_dec_eco2/spares/dont_touch.txt
# Spares that a metal-only change took into the logic, one name a line
SPARES_USED ?=
SPARES_LEFS ?= $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
               $(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
               $(SRAM_DIR)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
SPARES_CHAINS ?= 16
SPARES_TABLE ?= doc/integration_spares.rst

# Every logic cell within 200 um of each cell of a group, and no spare in
# the 10 um blockage that flow/macro_place.tcl puts around every SRAM
SPARES_DISTANCE ?= 200
SPARES_HALO ?= 10

SPARES_CHECK = python3 scripts/check_spares.py --distance $(SPARES_DISTANCE) --halo $(SPARES_HALO)

# Read the dont_touch flags from the routed database, which the DEF and the
# netlist do not carry
check-spares:
	mkdir -p $(dir $(SPARES_DONT_TOUCH))
	rm -f $(SPARES_DONT_TOUCH)
	SPARES_DB=$(SPARES_DB) SPARES_DONT_TOUCH=$(SPARES_DONT_TOUCH) \
	  $(PNR_EXE) -exit -no_init -threads 1 scripts/spare_dont_touch.tcl
	$(SPARES_CHECK) --def $(SPARES_DEF) --netlist $(SPARES_NETLIST) --synth $(SPARES_SYNTH) \
	  --lef $(SPARES_LEFS) --dont-touch $(SPARES_DONT_TOUCH) --top $(DESIGN) --chains $(SPARES_CHAINS) \
	  $(if $(SPARES_USED),--used $(SPARES_USED) --pending signoff/pending)

spare-table:
	python3 scripts/spare_table.py --def $(SPARES_DEF) --lef $(SPARES_LEFS) --out $(SPARES_TABLE) \
	  --command "make spare-table SPARES_DEF=$(SPARES_DEF)"

# Each bad case overlays spares_good with its own files and holds in expect
# a text that a FAIL line must contain. The cases are written by
# tests/cases/spares_good/make_cases.py, which must still write them as
# they stand.
SPARES_CASE_DIR = tests/cases
SPARES_BAD_CASES = $(filter-out $(SPARES_CASE_DIR)/spares_good,$(wildcard $(SPARES_CASE_DIR)/spares_*))
SPARES_SELFTEST_DIR = build/spares_selftest

check-spares-selftest:
	@rm -rf $(SPARES_SELFTEST_DIR) && mkdir -p $(SPARES_SELFTEST_DIR)/generated
	@python3 $(SPARES_CASE_DIR)/spares_good/make_cases.py --out $(SPARES_SELFTEST_DIR)/generated > /dev/null
	@failed=0; \
	for source in $(SPARES_CASE_DIR)/spares_good $(SPARES_BAD_CASES); do \
	  name=$$(basename $$source); work=$(SPARES_SELFTEST_DIR)/$$name; \
	  if ! diff -r -q -x make_cases.py -x __pycache__ $$source $(SPARES_SELFTEST_DIR)/generated/$$name > /dev/null; then \
	    echo "spares-selftest: FAIL $$name differs from what make_cases.py writes"; failed=1; fi; \
	  cp -r $(SPARES_CASE_DIR)/spares_good $$work && cp -r $$source/. $$work/; \
	  $(SPARES_CHECK) --def $$work/block.def --netlist $$work/block.v --synth $$work/synth.v \
	    --lef $$work/cells.lef --dont-touch $$work/dont_touch.txt --top spares_block --chains 1 \
	    $$([ -f $$work/used.txt ] && echo --used $$work/used.txt) \
	    $$([ -f $$work/pending ] && echo --pending $$work/pending) > $$work.log 2>&1; status=$$?; \
	  if [ $$name = spares_good ]; then \
	    if [ $$status -eq 0 ]; then echo "spares-selftest: $$name passes"; \
	    else echo "spares-selftest: FAIL $$name does not pass, see $$work.log"; failed=1; fi; \
	  elif [ $$status -eq 0 ]; then \
	    echo "spares-selftest: FAIL $$name passes"; failed=1; \
	  else \
	    line=$$(grep "^check-spares: .*FAIL" $$work.log | grep -F -f $$source/expect | head -1); \
	    if [ -s $$source/expect ] && [ -n "$$line" ]; then echo "spares-selftest: $$name fails as expected: $$line"; \
	    else echo "spares-selftest: FAIL $$name fails without the expected line, see $$work.log"; failed=1; fi; \
	  fi; \
	done; \
	python3 scripts/spare_table.py --def $(SPARES_SELFTEST_DIR)/spares_good/block.def \
	  --lef $(SPARES_SELFTEST_DIR)/spares_good/cells.lef --out $(SPARES_SELFTEST_DIR)/spares.rst \
	  --command "make check-spares-selftest" > $(SPARES_SELFTEST_DIR)/table.log 2>&1 \
	  && grep -q "^spare_g002 " $(SPARES_SELFTEST_DIR)/spares.rst \
	  && echo "spares-selftest: the table of spares_good has its 3 groups" \
	  || { echo "spares-selftest: FAIL the table of spares_good, see $(SPARES_SELFTEST_DIR)/table.log"; failed=1; }; \
	if [ $$failed -ne 0 ]; then echo "spares-selftest: FAIL"; exit 1; fi; \
	echo "spares-selftest: PASS, spares_good passes and $(words $(SPARES_BAD_CASES)) bad cases fail"
