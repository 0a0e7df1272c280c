DESIGN       = int_issue
QUEUE_DEPTH  = 16
NUM_THREADS ?= 8
ROUTE_THREADS ?= 12

PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
BUILD_DIR    = build/$(DESIGN)

YOSYS    = yosys
OPENROAD = openroad -no_init -no_splash -threads $(NUM_THREADS) -exit
OPENROAD_ROUTE = openroad -no_init -no_splash -threads $(ROUTE_THREADS) -exit
SIGNOFF  = signoff
PYTHON   = $(or $(PYTHON_EXE),python3)

export DESIGN QUEUE_DEPTH NUM_THREADS ROUTE_THREADS PLATFORM_DIR BUILD_DIR
