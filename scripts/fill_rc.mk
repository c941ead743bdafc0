# ==============================================================================
# fill_rc.mk: metal fill's effect on net capacitance and timing
# ==============================================================================

BUILD       ?= build
FILL_RC_DIR ?= $(BUILD)/fill_rc

# The layout before and after fill. A GDS left empty is merged from its DEF.
FILL_RC_UNFILLED_DEF ?= $(BUILD)/eco/bayard_bf.def
FILL_RC_UNFILLED_GDS ?=
FILL_RC_FILLED_DEF   ?= $(BUILD)/finish/bayard_bf.def
FILL_RC_FILLED_GDS   ?= $(BUILD)/finish/bayard_bf.gds

# The speed grade's sign-off run gives the extraction and the worst paths,
# and FILL_RC_TIMING_DEF is the layout that it extracted.
FILL_RC_SIGNOFF    ?= $(BUILD)/signoff-100
FILL_RC_TIMING_DEF ?= $(FILL_RC_FILLED_DEF)
FILL_RC_PERIOD     ?= 10.000
FILL_RC_SPEF_SLOW   = $(FILL_RC_SIGNOFF)/parasitics/slow_1p08V_125C.spef
FILL_RC_SPEF_FAST   = $(FILL_RC_SIGNOFF)/parasitics/fast_1p32V_m40C.spef
FILL_RC_PATHS       = $(foreach corner,slow_1p08V_125C fast_1p32V_m40C, \
                          $(addprefix $(FILL_RC_SIGNOFF)/timing/func/$(corner)/,setup.rpt hold.rpt))

FILL_RC_JOBS       ?= 4
FILL_RC_TIMEOUT    ?= 3600
FILL_RC_OPENROAD    = timeout $(FILL_RC_TIMEOUT) openroad -exit -no_splash -threads 1

.PHONY: fill-rc fill-rc-negative

# Both DEFs through the sign-off extraction, the chosen nets through the
# windowed extraction, and the sign-off extraction's timing as read and
# scaled, into fill_rc.rpt. Any step that fails or a figure that cannot be
# read fails the target.
#
# No more than FILL_RC_JOBS tools run at once. A job leaves its exit status
# beside its log, because the shell may reap it before its wait.
fill-rc:
	@dir=$(FILL_RC_DIR); start=$$(date +%s); \
	fail() { echo "fill-rc: FAIL, $$1"; exit 1; }; \
	job() { \
	    log=$$1; shift; \
	    while [ $$(ls $$dir/jobs | wc -l) -ge $(FILL_RC_JOBS) ]; do sleep 1; done; \
	    touch $$dir/jobs/$$(basename $$log); \
	    ( "$$@" > $$log 2>&1; echo $$? > $$log.status; rm -f $$dir/jobs/$$(basename $$log) ) & \
	}; \
	passed() { [ "$$(cat $$1.status 2>/dev/null)" = 0 ]; }; \
	rm -rf $$dir; mkdir -p $$dir/timing $$dir/jobs; \
	for file in $(FILL_RC_UNFILLED_DEF) $(FILL_RC_FILLED_DEF) $(FILL_RC_TIMING_DEF) $(FILL_RC_UNFILLED_GDS) \
	        $(FILL_RC_FILLED_GDS) $(FILL_RC_SPEF_SLOW) $(FILL_RC_SPEF_FAST) $(FILL_RC_PATHS); do \
	    test -s $$file || fail "$$file is missing"; \
	done; \
	\
	echo "fill-rc: sign-off extraction of both DEFs and the choice of nets"; \
	job $$dir/extract_unfilled.log env FILL_RC_DEF=$(FILL_RC_UNFILLED_DEF) FILL_RC_SPEF=$$dir/unfilled.spef \
	    $(FILL_RC_OPENROAD) scripts/fill_rc_extract.tcl; \
	job $$dir/extract_filled.log env FILL_RC_DEF=$(FILL_RC_FILLED_DEF) FILL_RC_SPEF=$$dir/filled.spef \
	    $(FILL_RC_OPENROAD) scripts/fill_rc_extract.tcl; \
	job $$dir/nets.log env FILL_RC_DEF=$(FILL_RC_FILLED_DEF) FILL_RC_PATHS="$(strip $(FILL_RC_PATHS))" \
	    FILL_RC_NETS=$$dir/nets.tsv $(FILL_RC_OPENROAD) scripts/fill_rc_nets.tcl; \
	wait; \
	passed $$dir/extract_unfilled.log || fail "extraction of the unfilled DEF, see $$dir/extract_unfilled.log"; \
	passed $$dir/extract_filled.log || fail "extraction of the filled DEF, see $$dir/extract_filled.log"; \
	grep '^fill_rc_nets: ' $$dir/nets.log; \
	grep '^fill_rc_extract: ' $$dir/extract_unfilled.log $$dir/extract_filled.log; \
	grep -q '^fill_rc_extract: 0 fill shapes' $$dir/extract_unfilled.log || fail "the unfilled DEF holds fill"; \
	if grep -q '^fill_rc_extract: 0 fill shapes' $$dir/extract_filled.log; then \
	    fail "the filled DEF holds no fill, so there is nothing to compare"; \
	fi; \
	passed $$dir/nets.log || fail "choice of nets, see $$dir/nets.log"; \
	\
	merge() { \
	    mkdir -p $$dir/merge/$$1; ln -sf $$(realpath $$2) $$dir/merge/$$1/bayard_bf.def; \
	    BUILD_DIR=$$dir/merge MERGE_STAGE=$$1 $(KLAYOUT_PYTHON) flow/merge_gds.py > $$dir/merge_$$1.log 2>&1 \
	        || fail "GDS merge of $$2, see $$dir/merge_$$1.log"; \
	}; \
	unfilled_gds=$(FILL_RC_UNFILLED_GDS); filled_gds=$(FILL_RC_FILLED_GDS); \
	if [ -z "$$unfilled_gds" ]; then merge unfilled $(FILL_RC_UNFILLED_DEF); unfilled_gds=$$dir/merge/unfilled/bayard_bf.gds; fi; \
	if [ -z "$$filled_gds" ]; then merge filled $(FILL_RC_FILLED_DEF); filled_gds=$$dir/merge/filled/bayard_bf.gds; fi; \
	\
	echo "fill-rc: windowed extraction of $$(grep -c '^net' $$dir/nets.tsv) nets with and without fill"; \
	timeout $(FILL_RC_TIMEOUT) $(KLAYOUT_PYTHON) scripts/fill_rc_magic.py --nets $$dir/nets.tsv \
	    --unfilled-gds $$unfilled_gds --filled-gds $$filled_gds --work $$dir/windows --out $$dir/magic.tsv \
	    --jobs $(FILL_RC_JOBS) > $$dir/magic.log 2>&1; status=$$?; grep '^fill_rc_magic: ' $$dir/magic.log; \
	[ $$status -eq 0 ] || fail "windowed extraction, see $$dir/magic.log"; \
	scales=$$(python3 scripts/fill_rc_report.py scales --nets $$dir/nets.tsv --unfilled-spef $$dir/unfilled.spef \
	    --magic $$dir/magic.tsv) || fail "no scale from the windowed extraction"; \
	set -- $$scales; ratio=$$1; floating=$$2; stress=$$3; \
	\
	echo "fill-rc: timing as read and with capacitance scaled by $$ratio, $$floating and $$stress"; \
	for corner in slow fast; do \
	    spef=$$([ $$corner = slow ] && echo $(FILL_RC_SPEF_SLOW) || echo $(FILL_RC_SPEF_FAST)); \
	    for scale in $$(printf '%s\n' 1.0000 $$ratio $$floating $$stress | sort -u); do \
	        job $$dir/timing/$$corner-$$scale.log env CORE_PERIOD=$(FILL_RC_PERIOD) FILL_RC_DEF=$(FILL_RC_TIMING_DEF) \
	            FILL_RC_SPEF=$$spef FILL_RC_CORNER=$$corner FILL_RC_SCALE=$$scale \
	            FILL_RC_COPY=$$dir/timing/$$corner-$$scale.spef $(FILL_RC_OPENROAD) scripts/fill_rc_timing.tcl; \
	    done; \
	done; \
	wait; rm -f $$dir/timing/*.spef; \
	for log in $$dir/timing/*.log; do passed $$log || fail "timing, see $$log"; done; \
	\
	python3 scripts/fill_rc_report.py report --nets $$dir/nets.tsv --unfilled-spef $$dir/unfilled.spef \
	    --filled-spef $$dir/filled.spef --magic $$dir/magic.tsv --timing $$dir/timing/*.log \
	    --ratio $$ratio --floating $$floating --stress $$stress --out $$dir/fill_rc.rpt \
	    --unfilled-def $(FILL_RC_UNFILLED_DEF) --filled-def $(FILL_RC_FILLED_DEF) --unfilled-gds $$unfilled_gds \
	    --filled-gds $$filled_gds --timing-def $(FILL_RC_TIMING_DEF) --spef-dir $(FILL_RC_SIGNOFF)/parasitics \
	    --paths $(FILL_RC_SIGNOFF)/timing/func || exit 1; \
	sed -n '/^1 /,/^4 Nets/p' $$dir/fill_rc.rpt | sed '$$d'; \
	echo "fill-rc: $$dir/fill_rc.rpt written in $$(( $$(date +%s) - start )) s"

# The unfilled DEF given as the filled one must fail the target, which has
# nothing to compare then.
fill-rc-negative:
	@$(MAKE) --no-print-directory fill-rc FILL_RC_FILLED_DEF=$(FILL_RC_UNFILLED_DEF) \
	    FILL_RC_DIR=$(FILL_RC_DIR)/negative > $(FILL_RC_DIR)_negative.log 2>&1; status=$$?; \
	grep '^fill-rc' $(FILL_RC_DIR)_negative.log; \
	if [ $$status -ne 0 ] && grep -q 'nothing to compare' $(FILL_RC_DIR)_negative.log; then \
	    echo "fill-rc-negative: PASS, the target failed on a filled DEF without fill"; \
	else echo "fill-rc-negative: FAIL, make exited $$status"; exit 1; fi
