# Protocol models and the reference model's tests

MODEL_BUILD ?= $(or $(BUILD),build)/model
MODEL_CHECK := model/murphi/check.sh

.PHONY: model model-test

# Each model must pass, and each variant with a known fault must fail with
# its counterexample, which shows that the property can fail.
model:
	$(MODEL_CHECK) model/murphi/merge.m $(MODEL_BUILD)
	$(MODEL_CHECK) model/murphi/window.m $(MODEL_BUILD)
	$(MODEL_CHECK) model/murphi/merge.m $(MODEL_BUILD) NAIVE_JOIN true "output out of key order"
	$(MODEL_CHECK) model/murphi/merge.m $(MODEL_BUILD) RELOCK_CHECK false "bound never shown ahead of stored records"
	$(MODEL_CHECK) model/murphi/window.m $(MODEL_BUILD) FORCED_RELEASE false "deadlock"
	$(MODEL_CHECK) model/murphi/window.m $(MODEL_BUILD) RESTART_WHEN_EMPTY false "hit merged into an entry released in the same cycle"

model-test:
	python3 -m pytest tests/model -q
