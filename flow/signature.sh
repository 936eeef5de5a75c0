#!/usr/bin/env bash
# =============================================================================
# signature.sh
# Content signature of a flow stage's inputs
# =============================================================================

# Run by flow.mk as the recipe of a stage's signature, with the stage given in
# the SIGNATURE_* variables of that rule.

set -euo pipefail

signature=$1
stage=${signature%.signature}
record=$stage.built
current=$signature.$$
trap 'rm -f "$current"' EXIT

read -ra outputs <<< "${SIGNATURE_OUTPUTS:-}"
read -ra files <<< "${SIGNATURE_FILES:-}"
read -ra producers <<< "${SIGNATURE_PRODUCERS:-}"

# A dry run (make -n or -q) writes the signature too, so that make lists the
# stage, but keeps the record of the outputs. make -t adopts the outputs that
# exist, as it would otherwise touch them and leave them without a record.
mode=make
flags=${MAKEFLAGS:-}
flags=${flags%% *}
if [[ $flags == -* ]]; then
  flags=""
fi
if [ "${SIGNATURE_ADOPT:-}" = yes ] || [[ $flags == *t* ]]; then
  mode=adopt
elif [[ $flags == *[nq]* ]]; then
  mode=dry
fi

# -----------------------------------------------------------------------------
# Outputs
# -----------------------------------------------------------------------------
missing=()
oldest=""
for output in "${outputs[@]}"; do
  if [ ! -e "$output" ]; then
    missing+=("$output")
  elif [ -z "$oldest" ] || [ "$output" -ot "$oldest" ]; then
    oldest=$output
  fi
done

# -----------------------------------------------------------------------------
# Current inputs
# -----------------------------------------------------------------------------
mkdir -p "$(dirname "$signature")"
present=()
for file in "${files[@]}"; do
  if [ -f "$file" ]; then
    present+=("$file")
  fi
done

# In a dry run, an input that an earlier stage would make first is marked, as
# its new content is not known before that stage runs.
{
  if [ ${#present[@]} -gt 0 ]; then
    sha256sum -- "${present[@]}"
  fi
  for file in "${files[@]}"; do
    if [ ! -f "$file" ]; then
      echo "absent  $file"
    fi
  done
  while read -r assignment; do
    if [ -z "$assignment" ]; then
      continue
    fi
    hash=$(printf '%s' "${assignment#*=}" | sha256sum)
    echo "${hash%% *}  \$(${assignment%%=*})"
  done <<< "${SIGNATURE_VARIABLES:-}"
  if [ $mode = dry ]; then
    for pair in "${producers[@]}"; do
      file=${pair%%=*}
      if [ ! -e "$file" ] || [ "${pair#*=}" -nt "$file" ]; then
        echo "pending  $file"
      fi
    done
  fi
} | LC_ALL=C sort -u -k 2,2 -k 1,1 > "$current"

changed=no
if ! cmp -s "$current" "$signature"; then
  mv "$current" "$signature"
  changed=yes
fi

# -----------------------------------------------------------------------------
# Adoption of a build made before signatures
# -----------------------------------------------------------------------------
if [ $mode = adopt ]; then
  if [ ${#missing[@]} -gt 0 ]; then
    echo "$stage: not built, left to make"
  else
    cp "$signature" "$record"
    touch -r "$oldest" "$signature"
    echo "$stage: adopted"
  fi
  exit 0
fi

# -----------------------------------------------------------------------------
# Date for make
# -----------------------------------------------------------------------------
# The stage is up to date when its outputs exist and were made from the
# current inputs. The signature is then dated no later than the oldest output,
# and otherwise later, whatever the dates of a copy or a checkout.
if [ ${#missing[@]} -eq 0 ] && [ -f "$record" ] && cmp -s "$signature" "$record"; then
  if [ "$signature" -nt "$oldest" ]; then
    touch -r "$oldest" "$signature"
  fi
  if [ $changed = yes ]; then
    echo "$stage: inputs are back to those of its outputs"
  fi
  exit 0
fi

if [ -n "$oldest" ] && ! [ "$signature" -nt "$oldest" ]; then
  touch "$signature"
fi

if [ ${#missing[@]} -gt 0 ]; then
  echo "$stage: to make ${missing[*]}"
elif [ -f "$record" ]; then
  names=$({ diff "$record" "$signature" || true; } | sed -n 's/^[<>] [^ ]*  //p' | sort -u | tr '\n' ' ')
  echo "$stage: new ${names% }"
else
  echo "$stage: no record of the inputs its outputs were made from"
fi

# A run can stop half way and leave some outputs rewritten, so the record
# goes as soon as the stage is to be redone. The inputs that the stage starts
# from are kept aside for its record: a dry run while the stage runs rewrites
# the signature (with the inputs that it would make first marked pending), and
# a record copied from that would not match the outputs.
if [ $mode = make ]; then
  rm -f "$record"
  cp "$signature" "$stage.inputs"
fi
