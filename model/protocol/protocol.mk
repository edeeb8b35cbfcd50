# ============================================================================
# protocol.mk : model checking of the context protocol
# ============================================================================

MODEL_CHECK := model/protocol/check.sh

.PHONY: model model-messages model-pipeline

model: model-messages model-pipeline

# messages model, 3 contexts, 2 engines, one store bank
model-messages:
	$(MODEL_CHECK) messages traffic   CREDITS=2
	$(MODEL_CHECK) messages framing   CREDITS=1 LIMIT_FRAMING=UNLIMITED LIMIT_EARLY=UNLIMITED
	$(MODEL_CHECK) messages stateless CREDITS=1 LIMIT_STATELESS=2
	$(MODEL_CHECK) messages commands  CREDITS=1 LIMIT_COMMANDS=1 LIMIT_EARLY=1

# ingress_dispatch pipeline model, same size
model-pipeline:
	$(MODEL_CHECK) pipeline traffic   CREDITS=1 MAX_PACKETS=2 VERSIONS=3
	$(MODEL_CHECK) pipeline queues    CREDITS=2 MAX_PACKETS=2 VERSIONS=2
	$(MODEL_CHECK) pipeline early     CREDITS=1 MAX_PACKETS=2 VERSIONS=2 LIMIT_EARLY=1
	$(MODEL_CHECK) pipeline framing   CREDITS=1 MAX_PACKETS=2 VERSIONS=2 LIMIT_FRAMING=1
	$(MODEL_CHECK) pipeline stateless CREDITS=1 MAX_PACKETS=2 VERSIONS=2 LIMIT_STATELESS=1
	$(MODEL_CHECK) pipeline commands  CREDITS=1 MAX_PACKETS=1 VERSIONS=2 LIMIT_COMMANDS=1 LIMIT_EARLY=1
