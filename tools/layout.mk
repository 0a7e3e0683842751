# Layout with laypnr

PNR := laypnr -threads $(THREADS) -no_splash -exit
HOOK_DIR := tools/hooks
export HOOK_DIR
