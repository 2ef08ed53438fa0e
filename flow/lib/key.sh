#!/usr/bin/env bash
# ============================================================================
# key.sh : replace a stage key when its inputs' hashes change
# ============================================================================
set -euo pipefail

key=$1
read -r -a outputs <<< "$2"
read -r -a built <<< "$3"

if cmp -s "$key.new" "$key"; then
    rm "$key.new"
    exit 0
fi

# oldest output, none where one is missing
oldest=
for output in "${outputs[@]}"; do
    if [ ! -e "$output" ]; then
        oldest=
        break
    fi
    if [ -z "$oldest" ] || [ "$output" -ot "$oldest" ]; then
        oldest=$output
    fi
done

if [ -n "$oldest" ]; then
    # A key no newer than its outputs is the one they were made from. It is
    # kept beside the new key, so that a change undone before the stage has
    # run (a scratch edit tried with make -n) reruns nothing.
    if [ -e "$key" ] && ! [ "$key" -nt "$oldest" ]; then
        mv "$key" "$key.made"
    elif [ -e "$key" ] && [ -e "$key.made" ] && cmp -s "$key.new" "$key.made"; then
        mv "$key.made" "$key"
        rm "$key.new"
        exit 0
    elif [ ! -e "$key" ] && [ ${#built[@]} -gt 0 ]; then
        # New key on a finished build, judged by the dates of the inputs
        # that the build made, since a checkout sets those of the sources
        for input in "${built[@]}"; do
            if [ "$input" -nt "$oldest" ]; then
                oldest=
                break
            fi
        done
        if [ -n "$oldest" ]; then
            mv "$key.new" "$key"
            touch -r "$oldest" "$key"
            echo "${outputs[*]}: kept under a new key"
            exit 0
        fi
    fi
fi

mv "$key.new" "$key"
