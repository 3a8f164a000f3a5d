# the row case is built and checked in the router, one thread a session
CASE_ROUTER = $(or $(PNR_EXE),$(LAYOUT),laypnr)
CASE_ROUTER_ARGS = -exit -no_init -no_splash -threads 1
