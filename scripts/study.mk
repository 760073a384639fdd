# Convergence studies of the calibration loops on the reference model
#
# study_short runs the short form of each study, which must pass, and the same with the update
# sign flipped, which must fail. study runs the long forms, which take 20 to 40 minutes and
# write their reports under build/study.

STUDY_PYTHON ?= /usr/bin/python3
STUDIES := element lms combiner null

.PHONY: study study_short $(addprefix study_short_,$(STUDIES)) $(addprefix study_bad_,$(STUDIES)) \
    $(addprefix study_long_,$(STUDIES))

study_short: $(addprefix study_short_,$(STUDIES)) $(addprefix study_bad_,$(STUDIES))

$(addprefix study_short_,$(STUDIES)): study_short_%:
	$(STUDY_PYTHON) model/study_$*.py --short

$(addprefix study_bad_,$(STUDIES)): study_bad_%:
	@mkdir -p build/study
	@if $(STUDY_PYTHON) model/study_$*.py --short --bad-sign > build/study/$*_bad.log 2>&1; then \
	    echo "study_$*: passed with the update sign flipped"; exit 1; \
	elif grep -q FAIL build/study/$*_bad.log; then \
	    echo "study_$*: fails with the update sign flipped, as it must"; \
	else \
	    echo "study_$*: no FAIL verdict with the update sign flipped, see build/study/$*_bad.log"; exit 1; \
	fi

study: $(addprefix study_long_,$(STUDIES))

STUDY_PROCESSES_element := --processes 4
STUDY_PROCESSES_lms := --jobs 4
STUDY_PROCESSES_combiner := --jobs 4
STUDY_PROCESSES_null := --jobs 4

$(addprefix study_long_,$(STUDIES)): study_long_%:
	$(STUDY_PYTHON) model/study_$*.py $(STUDY_PROCESSES_$*) --out build/study/$*
