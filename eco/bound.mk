# APB WAIT BOUND
# The apb run's eviction churn phase is run on two sources. On a copy of the release 1.0 RTL with
# only the testbench patch applied, it must fail on a core access above the interface's 32 pclk
# cycles. On the release 1.1 sources, with every patch applied, it must pass with every core access
# within them.
APB_BOUND_DIR := $(APB_DIR)/bound
APB_BOUND_V10 := $(APB_BOUND_DIR)/v10
APB_BOUND_PATCH := eco/02-apb-bound-tb.patch
APB_WAIT_LIMIT := 32

.PHONY: check-apb-bound

# apb_bench_files,SOURCE_DIR
apb_bench_files = $(patsubst rtl/%,$(1)/rtl/%,$(RTL)) $(1)/tb/models/*.v $(1)/tb/txs_tb_pkg.sv $(1)/tb/mirepoix_txs_tb.sv

# apb_wait_reading,RUN_DIR
# Sets waits to the run's FIGURE apb_wait_pclk, verdict to its last line, over to the number of wait
# failures printed and longest to the longest among them. A run that the simulator did not end by
# itself, or whose log has no single FIGURE line or no verdict, fails the check.
define apb_wait_reading
log=$(1)/apb.log; \
status=$$(cat $(1)/status 2>/dev/null); \
[ "$$status" = 0 ] || { echo "FAIL $$log: the simulator ended with status '$$status'"; exit 1; }; \
figures=$$(grep -c '^FIGURE apb_wait_pclk ' $$log); \
[ "$$figures" = 1 ] || { echo "FAIL $$log: $$figures FIGURE apb_wait_pclk lines, expected 1"; exit 1; }; \
waits=$$(sed -n 's/^FIGURE apb_wait_pclk \([0-9][0-9]*\)$$/\1/p' $$log); \
[ -n "$$waits" ] || { echo "FAIL $$log: unparsed FIGURE apb_wait_pclk line"; exit 1; }; \
verdict=$$(tail -n 1 $$log); \
case "$$verdict" in "BENCH PASS"|"BENCH FAIL "*" errors in test=apb") ;; \
    *) echo "FAIL $$log: last line is not a verdict: $$verdict"; exit 1;; esac; \
over=$$(grep -c '^BENCH FAIL APB access to [0-9a-f]* took [0-9]* wait states' $$log); \
longest=$$(sed -n 's/^BENCH FAIL APB access to [0-9a-f]* took \([0-9]*\) wait states.*/\1/p' $$log | sort -n | tail -n 1); \
longest=$${longest:-0}
endef

# apb_wait_fails,RUN_DIR: the run fails, on a core access above the limit
define apb_wait_fails
$(call apb_wait_reading,$(1)); \
if [ "$$verdict" = "BENCH PASS" ] || [ $$waits -le $(APB_WAIT_LIMIT) ] || [ $$longest -le $(APB_WAIT_LIMIT) ] \
    || [ $$longest -gt $$waits ]; then \
    echo "FAIL $$log: $$verdict, apb_wait_pclk $$waits, longest wait failure $$longest; expected a failure above $(APB_WAIT_LIMIT)"; \
    exit 1; fi; \
echo "$$log: the run fails, apb_wait_pclk $$waits, $$over wait failures printed, longest $$longest"
endef

# apb_wait_passes,RUN_DIR: the run passes, with every core access within the limit
define apb_wait_passes
$(call apb_wait_reading,$(1)); \
if [ "$$verdict" != "BENCH PASS" ] || grep -q '^BENCH FAIL' $$log || [ $$waits -gt $(APB_WAIT_LIMIT) ]; then \
    echo "FAIL $$log: $$verdict, apb_wait_pclk $$waits; expected a pass within $(APB_WAIT_LIMIT)"; exit 1; fi; \
echo "$$log: the run passes, apb_wait_pclk $$waits"
endef

check-apb-bound: $(APB_SRC)/applied.txt
	rm -rf $(APB_BOUND_V10)
	mkdir -p $(APB_BOUND_V10)
	cp -r rtl tb $(APB_BOUND_V10)/
	patch -d $(APB_BOUND_V10) -p1 --no-backup-if-mismatch --batch < $(APB_BOUND_PATCH) > $(APB_BOUND_DIR)/v10_patch.txt \
	    || { cat $(APB_BOUND_DIR)/v10_patch.txt; exit 1; }
	$(call run_apb_bench,$(APB_BOUND_DIR)/run_v10,$(call apb_bench_files,$(APB_BOUND_V10)))
	$(call run_apb_bench,$(APB_BOUND_DIR)/run_v11,$(call apb_bench_files,$(APB_SRC)))
	echo "release 1.0 RTL with the testbench patch alone, in $(APB_BOUND_V10)" > $(APB_BOUND_DIR)/bound.txt.part
	($(call apb_wait_fails,$(APB_BOUND_DIR)/run_v10)) >> $(APB_BOUND_DIR)/bound.txt.part \
	    || { cat $(APB_BOUND_DIR)/bound.txt.part; exit 1; }
	echo "release 1.1 sources with every patch, in $(APB_SRC)" >> $(APB_BOUND_DIR)/bound.txt.part
	($(call apb_wait_passes,$(APB_BOUND_DIR)/run_v11)) >> $(APB_BOUND_DIR)/bound.txt.part \
	    || { cat $(APB_BOUND_DIR)/bound.txt.part; exit 1; }
	mv $(APB_BOUND_DIR)/bound.txt.part $(APB_BOUND_DIR)/bound.txt
	cat $(APB_BOUND_DIR)/bound.txt
