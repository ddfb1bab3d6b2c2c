# Murphi models of the links and the slice pipeline (outside CI)

MURPHI_DIR := build/murphi
MURPHI_FLAGS := --threads 1 --pack-state off --deadlock-detection stuttering
MURPHI_CFLAGS := -O2 -mcx16
MURPHI_LIMIT := 300

.PHONY: model model-links model-pipeline model-pipeline-skid2 model-pipeline-slots4

model: model-links model-pipeline model-pipeline-skid2 model-pipeline-slots4

# Build the verifier, run it under the time limit, and fail on any error,
# deadlock or timeout. $(1) is the model source, $(2) the run name.
define murphi_run
mkdir -p $(MURPHI_DIR)
rumur $(MURPHI_FLAGS) --output $(MURPHI_DIR)/$(2).c $(1)
gcc $(MURPHI_CFLAGS) -o $(MURPHI_DIR)/$(2) $(MURPHI_DIR)/$(2).c -lpthread
@status=0; \
start=$$SECONDS; \
timeout $(MURPHI_LIMIT) $(MURPHI_DIR)/$(2) > $(MURPHI_DIR)/$(2).log || status=$$?; \
if [ $$status -eq 124 ]; then \
  echo "$(2): FAILED, ran past $(MURPHI_LIMIT) s"; \
  exit 1; \
fi; \
if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MURPHI_DIR)/$(2).log; then \
  grep -A 2 'error trace for' $(MURPHI_DIR)/$(2).log; \
  grep 'fired\.$$' $(MURPHI_DIR)/$(2).log; \
  echo "$(2): FAILED, trace in $(MURPHI_DIR)/$(2).log"; \
  exit 1; \
fi; \
echo "$(2): no error, $$(tail -n 1 $(MURPHI_DIR)/$(2).log | sed 's/^[[:space:]]*//; s/\.$$//'), $$((SECONDS - start)) s wall"
endef

model-links:
	$(call murphi_run,model/murphi/links.m,links)

model-pipeline:
	$(call murphi_run,model/murphi/pipeline.m,pipeline)

# The customer's smallest skid
model-pipeline-skid2:
	mkdir -p $(MURPHI_DIR)
	sed 's/^  SKID_DEPTH: 3;/  SKID_DEPTH: 2;/' model/murphi/pipeline.m > $(MURPHI_DIR)/pipeline_skid2.m
	grep -q '^  SKID_DEPTH: 2;' $(MURPHI_DIR)/pipeline_skid2.m
	$(call murphi_run,$(MURPHI_DIR)/pipeline_skid2.m,pipeline_skid2)

# Four slots reach a lost release and a full input buffer. Lists are cut to
# an invalid head or one node of at most one port to stay in the time limit.
model-pipeline-slots4:
	mkdir -p $(MURPHI_DIR)
	sed -e 's/^  SLOTS: 2;/  SLOTS: 4;/' -e 's/^  LISTS: 21;/  LISTS: 3;/' model/murphi/pipeline.m > $(MURPHI_DIR)/pipeline_slots4.m
	grep -q '^  SLOTS: 4;' $(MURPHI_DIR)/pipeline_slots4.m
	grep -q '^  LISTS: 3;' $(MURPHI_DIR)/pipeline_slots4.m
	$(call murphi_run,$(MURPHI_DIR)/pipeline_slots4.m,pipeline_slots4)
