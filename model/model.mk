# make model: protocol models, run outside CI (Debian package rumur)

MODEL_BUILD := build/model
MODEL_RUNS := rre_messages rre_pipeline_segments rre_pipeline_store

.PHONY: model
.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier
model: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.log)

# the pipeline model checks its two pools in separate runs
$(MODEL_BUILD)/rre_messages.m: model/rre_messages.m
	mkdir -p $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/rre_pipeline_segments.m: model/rre_pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed 's/^  STORE_POOL: .*;/  STORE_POOL: false;/' $< > $@

$(MODEL_BUILD)/rre_pipeline_store.m: model/rre_pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed 's/^  STORE_POOL: .*;/  STORE_POOL: true;/' $< > $@

# every cycle of the pipeline model can be idle, so only liveness finds a stall
RUMUR_FLAGS_rre_messages :=
RUMUR_FLAGS_rre_pipeline_segments := --deadlock-detection off
RUMUR_FLAGS_rre_pipeline_store := --deadlock-detection off

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	@command -v rumur > /dev/null || { echo "rumur is missing: apt-get install rumur"; exit 1; }
	rumur --threads 4 $(RUMUR_FLAGS_$*) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	gcc -std=c11 -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	$(abspath $<) > $@.part 2>&1 || { tail -n 60 $@.part; exit 1; }
	grep -q "No error found" $@.part
	mv $@.part $@
	grep -A 2 "State Space Explored" $@ | tail -n 1
