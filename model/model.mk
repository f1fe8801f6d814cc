# Protocol models and the reference model's tests

MODEL_BUILD ?= $(or $(BUILD),build)/model
MODEL_CHECK := model/murphi/check.sh

MODEL_RUNS := model-merge model-window model-merge-naive-join model-merge-relock-check \
              model-merge-join-mark model-merge-mark-above model-merge-marker-stays \
              model-window-forced-release model-window-restart-when-empty

.PHONY: model model-test $(MODEL_RUNS)

# Each model must pass, and each variant with a known fault must fail with
# its counterexample, which shows that the property can fail. Every run is a
# target of its own, so make -k model goes on after a failed one.
model: $(MODEL_RUNS)

model-merge:
	$(MODEL_CHECK) model/murphi/merge.m $(MODEL_BUILD)

model-window:
	$(MODEL_CHECK) model/murphi/window.m $(MODEL_BUILD)

model-merge-naive-join:
	$(MODEL_CHECK) model/murphi/merge.m $(MODEL_BUILD) NAIVE_JOIN true "output out of key order"

model-merge-relock-check:
	$(MODEL_CHECK) model/murphi/merge.m $(MODEL_BUILD) RELOCK_CHECK false "bound never shown ahead of stored records"

model-merge-join-mark:
	$(MODEL_CHECK) model/murphi/merge.m $(MODEL_BUILD) JOIN_MARK false "output out of key order"

model-merge-mark-above:
	$(MODEL_CHECK) model/murphi/merge.m $(MODEL_BUILD) MARK_ABOVE false "output out of key order"

model-merge-marker-stays:
	$(MODEL_CHECK) model/murphi/merge.m $(MODEL_BUILD) MARKER_STAYS false "high mark lost while the tree runs"

model-window-forced-release:
	$(MODEL_CHECK) model/murphi/window.m $(MODEL_BUILD) FORCED_RELEASE false "deadlock"

model-window-restart-when-empty:
	$(MODEL_CHECK) model/murphi/window.m $(MODEL_BUILD) RESTART_WHEN_EMPTY false "hit merged into an entry released in the same cycle"

model-test:
	python3 -m pytest tests/model -q
