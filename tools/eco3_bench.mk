# RELEASE 1.5 RESET BENCH
# One run of the reset bench on one thread, for runs that go side by side: $(1) is its file list and
# $(2) names the defines that pick the checker's signals. Plusargs follow.
RESET_BENCH_SIMULATE = $(SIMULATE) --threads 1 --build-threads 1 -f $(1) --top reset_bench $(addprefix -D,$(2))

# The simulator's log lines for a failed assertion or $error.
RESET_BENCH_ERRORS := ^(ERROR|FATAL)
