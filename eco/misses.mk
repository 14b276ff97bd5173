# APB WAIT BOUND MISSES
# Release 1.1 leaves two cases of the APB wait bound open (Mirepoix-TXS specification, section APB
# wait bound). The apb run has a directed phase for each, run only with +apb_miss=NAME, and this
# check runs both on the release 1.1 sources and prints the longest core access wait of each. It
# records the misses and does not judge the wait: it passes once both runs measured their case, and
# fails on a run that crashed or timed out, printed no figure, or failed on anything but a wait.
APB_MISS_DIR := $(APB_DIR)/misses

.PHONY: check-apb-misses

# apb_miss_reading,NAME
define apb_miss_reading
log=$(APB_MISS_DIR)/$(1)/apb.log; \
status=$$(cat $(APB_MISS_DIR)/$(1)/status 2>/dev/null); \
[ "$$status" = 0 ] || { echo "FAIL $$log: the simulator ended with status '$$status'"; exit 1; }; \
! grep -q '^BENCH FAIL watchdog:' $$log || { echo "FAIL $$log: the testbench watchdog ended the run"; exit 1; }; \
figures=$$(grep -c '^FIGURE apb_miss_$(1)_pclk ' $$log); \
[ "$$figures" = 1 ] || { echo "FAIL $$log: $$figures FIGURE apb_miss_$(1)_pclk lines, expected 1"; exit 1; }; \
wait=$$(sed -n 's/^FIGURE apb_miss_$(1)_pclk \([0-9][0-9]*\)$$/\1/p' $$log); \
[ -n "$$wait" ] || { echo "FAIL $$log: unparsed FIGURE apb_miss_$(1)_pclk line"; exit 1; }; \
verdict=$$(tail -n 1 $$log); \
case "$$verdict" in "BENCH PASS"|"BENCH FAIL "*" errors in test=apb") ;; \
    *) echo "FAIL $$log: last line is not a verdict: $$verdict"; exit 1;; esac; \
other=$$(grep '^BENCH FAIL' $$log | grep -v -c -e '^BENCH FAIL APB access to [0-9a-f]* took [0-9]* wait states' \
    -e '^BENCH FAIL [0-9]* errors in test=apb$$'); \
[ "$$other" = 0 ] || { echo "FAIL $$log: $$other failures other than APB waits"; exit 1; }; \
over=$$(grep -c '^BENCH FAIL APB access to [0-9a-f]* took [0-9]* wait states' $$log); \
if [ $$wait -gt $(APB_WAIT_LIMIT) ]; then \
    [ $$over -gt 0 ] || { echo "FAIL $$log: wait $$wait above $(APB_WAIT_LIMIT) with no wait failure"; exit 1; }; \
    echo "$(1): longest core access wait $$wait pclk, above the limit of $(APB_WAIT_LIMIT) ($$over accesses above it)"; \
else \
    [ $$over = 0 ] || { echo "FAIL $$log: wait failures with a longest wait of $$wait"; exit 1; }; \
    echo "$(1): longest core access wait $$wait pclk, within the limit of $(APB_WAIT_LIMIT)"; \
fi
endef

check-apb-misses: $(APB_SRC)/applied.txt
	rm -rf $(APB_MISS_DIR)
	mkdir -p $(APB_MISS_DIR)
	$(call run_apb_bench,$(APB_MISS_DIR)/claims,$(call apb_bench_files,$(APB_SRC)),+apb_miss=claims)
	$(call run_apb_bench,$(APB_MISS_DIR)/retry,$(call apb_bench_files,$(APB_SRC)),+apb_miss=retry)
	echo "release 1.1 sources with every patch, in $(APB_SRC)" > $(APB_MISS_DIR)/misses.txt.part
	($(call apb_miss_reading,claims)) >> $(APB_MISS_DIR)/misses.txt.part || { cat $(APB_MISS_DIR)/misses.txt.part; exit 1; }
	($(call apb_miss_reading,retry)) >> $(APB_MISS_DIR)/misses.txt.part || { cat $(APB_MISS_DIR)/misses.txt.part; exit 1; }
	mv $(APB_MISS_DIR)/misses.txt.part $(APB_MISS_DIR)/misses.txt
	cat $(APB_MISS_DIR)/misses.txt
