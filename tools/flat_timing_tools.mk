# flat timing runs in the router, one session a mode and corner
FLAT_TIMER = $(or $(PNR_EXE),$(shell command -v laypnr))
FLAT_TIMER_ARGS = -exit -no_init -no_splash -threads 4
