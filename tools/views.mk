# HAND-OFF VIEW SESSIONS
# $(call run_views_session,SCRIPT,LOG,SETTINGS)
# SETTINGS are the script's VIEWS_* variables. Each session loads one corner or one mode.
VIEWS_THREADS := 2

define run_views_session
mkdir -p $(dir $(2))
env VIEWS_THREADS=$(VIEWS_THREADS) $(3) $(PNR) -exit $(1) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }
endef
