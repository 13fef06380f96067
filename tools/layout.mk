# ROUTER
ROUTER ?= laypnr
ROUTER_THREADS ?= 8
ROUTER_RUN = $(ROUTER) -threads $(ROUTER_THREADS) -no_splash -exit

# PICTURES
VIEWER ?= openroad
VIEWER_RUN = QT_QPA_PLATFORM=offscreen $(VIEWER) -threads $(ROUTER_THREADS) -no_splash -exit
