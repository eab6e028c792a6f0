#!/usr/bin/env bash
# ==============================================================================
# openroad.sh : one OpenROAD session on NUM_CORES threads
# ==============================================================================
exec openroad -no_splash -exit -threads "${NUM_CORES:-4}" "$@"
