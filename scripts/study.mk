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

# Release 1.2: the remainder form at three channels
# The element study holds its fast path to every channel of the three-channel block model, fed by
# seeds 1 to 3, and the null study runs seeds 1 to 3 on the channels of one three-channel block.
# study_short_eco takes about 3 minutes on 4 processes, study_eco about 20 minutes a study.
ECO_STUDIES := element null
ECO_STUDY_FLAGS := --form remainder --channels 3
ECO_PROCESSES_element := --processes 4
ECO_PROCESSES_null := --jobs 2

.PHONY: study_short_eco study_eco $(addprefix study_short_eco_,$(ECO_STUDIES)) \
    $(addprefix study_bad_eco_,$(ECO_STUDIES)) $(addprefix study_long_eco_,$(ECO_STUDIES))

study_short_eco: $(addprefix study_short_eco_,$(ECO_STUDIES)) $(addprefix study_bad_eco_,$(ECO_STUDIES))

$(addprefix study_short_eco_,$(ECO_STUDIES)): study_short_eco_%:
	$(STUDY_PYTHON) model/study_$*.py --short $(ECO_STUDY_FLAGS) $(ECO_PROCESSES_$*) --out build/study/$*_eco

$(addprefix study_bad_eco_,$(ECO_STUDIES)): study_bad_eco_%:
	@mkdir -p build/study
	@if $(STUDY_PYTHON) model/study_$*.py --short --bad-sign $(ECO_STUDY_FLAGS) $(ECO_PROCESSES_$*) \
	    --out build/study/$*_eco_bad > build/study/$*_eco_bad.log 2>&1; then \
	    echo "study_$* at three channels: passed with the update sign flipped"; exit 1; \
	elif grep -q FAIL build/study/$*_eco_bad.log; then \
	    echo "study_$* at three channels: fails with the update sign flipped, as it must"; \
	else \
	    echo "study_$* at three channels: no FAIL verdict with the update sign flipped, see build/study/$*_eco_bad.log"; \
	    exit 1; \
	fi

study_eco: $(addprefix study_long_eco_,$(ECO_STUDIES))

$(addprefix study_long_eco_,$(ECO_STUDIES)): study_long_eco_%:
	$(STUDY_PYTHON) model/study_$*.py $(ECO_STUDY_FLAGS) $(ECO_PROCESSES_$*) --out build/study/$*_eco
