PIPELINE_MODEL := formal/pipeline.m
PIPELINE_OUT   := $(BUILD)/murphi/pipeline
PIPELINE_LIMIT := 300

# planted faults: the constant edit and the error that the model must report
PIPELINE_FAULTS := skew_p2 skew_p2_data reuse bank stage drain_read drain_all skew_range

pipeline_fault_edit.skew_p2        := s/^  SKEW_ASSUMES_P2: false;/  SKEW_ASSUMES_P2: true;/
pipeline_fault_error.skew_p2       := word read while its write is pending
pipeline_fault_edit.skew_p2_data   := s/^  SKEW_ASSUMES_P2: false;/  SKEW_ASSUMES_P2: true;/; s/^  ORDER_CHECK: true;/  ORDER_CHECK: false;/
pipeline_fault_error.skew_p2_data  := word lost or gained an update
pipeline_fault_edit.reuse          := s/^  FREE_AFTER_LAST_SAMPLE: false;/  FREE_AFTER_LAST_SAMPLE: true;/
pipeline_fault_error.reuse         := word lost or gained an update
pipeline_fault_edit.bank           := s/^  SKEW_IGNORES_BANK: false;/  SKEW_IGNORES_BANK: true;/
pipeline_fault_error.bank          := bank takes two reads
pipeline_fault_edit.stage          := s/^  SLOT1_EXTRA_STAGE: false;/  SLOT1_EXTRA_STAGE: true;/
pipeline_fault_error.stage         := bank takes two writes
pipeline_fault_edit.drain_read     := s/^  DRAIN_AFTER_LAST_READ: false;/  DRAIN_AFTER_LAST_READ: true;/
pipeline_fault_error.drain_read    := slot writes a buffer it does not own
pipeline_fault_edit.drain_all      := s/^  DRAIN_WAITS_FOR_ALL_SLOTS: false;/  DRAIN_WAITS_FOR_ALL_SLOTS: true;/
pipeline_fault_error.drain_all     := invariant "closed buffer drains in time" failed
pipeline_fault_edit.skew_range     := s/^  SKEW_MAX: 8;/  SKEW_MAX: 2;/
pipeline_fault_error.skew_range    := no skew fits

.PHONY: model-pipeline
model: model-pipeline

model-pipeline: $(PIPELINE_OUT)/design.pass $(addprefix $(PIPELINE_OUT)/fault-,$(addsuffix .pass,$(PIPELINE_FAULTS)))

$(PIPELINE_OUT)/design.pass: $(PIPELINE_MODEL)
	mkdir -p $(PIPELINE_OUT)
	rm -f $@
	rumur --threads 2 --output $(PIPELINE_OUT)/design.c $<
	gcc -O2 -mcx16 -o $(PIPELINE_OUT)/design $(PIPELINE_OUT)/design.c -lpthread
	timeout $(PIPELINE_LIMIT) $(PIPELINE_OUT)/design > $(PIPELINE_OUT)/design.log 2>&1 \
	  || { tail -30 $(PIPELINE_OUT)/design.log; echo "pipeline model failed or did not finish"; exit 1; }
	grep -q "No error found" $(PIPELINE_OUT)/design.log
	grep -E "^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in" $(PIPELINE_OUT)/design.log | tee $@
	test -s $@

# the verifier exits non-zero on the planted error, and only that error passes
$(PIPELINE_OUT)/fault-%.pass: $(PIPELINE_MODEL)
	mkdir -p $(PIPELINE_OUT)
	rm -f $@
	sed -e '$(pipeline_fault_edit.$*)' $< > $(PIPELINE_OUT)/fault-$*.m
	! cmp -s $< $(PIPELINE_OUT)/fault-$*.m
	rumur --threads 2 --output $(PIPELINE_OUT)/fault-$*.c $(PIPELINE_OUT)/fault-$*.m
	gcc -O2 -mcx16 -o $(PIPELINE_OUT)/fault-$* $(PIPELINE_OUT)/fault-$*.c -lpthread
	status=0; timeout $(PIPELINE_LIMIT) $(PIPELINE_OUT)/fault-$* > $(PIPELINE_OUT)/fault-$*.log 2>&1 || status=$$?; \
	  test $$status -eq 1 || { echo "fault $*: verifier exit $$status, expected 1"; exit 1; }
	grep -F -q '$(pipeline_fault_error.$*)' $(PIPELINE_OUT)/fault-$*.log \
	  || { echo "fault $*: expected error not reported"; grep -i "failed" $(PIPELINE_OUT)/fault-$*.log; exit 1; }
	echo "fault $*: $(pipeline_fault_error.$*)" > $@
