#!/bin/bash
# Fails on the laypnr messages that mark a constraint or command that found nothing.
log=$1
if grep -E '\[WARNING STA-[0-9]+\].*(not found|no .* match|does nothing)' "$log"; then
    echo "$log: a constraint or query matched nothing" >&2
    exit 1
fi
