# ROUTER
ROUTER ?= laypnr
ROUTER_THREADS ?= 8
ROUTER_RUN = $(ROUTER) -threads $(ROUTER_THREADS) -no_splash -exit

# PICTURES
VIEWER ?= openroad
VIEWER_RUN = QT_QPA_PLATFORM=offscreen $(VIEWER) -threads $(ROUTER_THREADS) -no_splash -exit

# TOOL CHECK
SIMULATOR ?= poppy

.PHONY: check-tools
check-tools:
	@for tool in $(GATESYN) $(ROUTER) $(EQCHECK) $(SIMULATOR); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
