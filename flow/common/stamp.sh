#!/usr/bin/env bash
# Runs a flow stage only when the content of its inputs or settings has changed.
#
#   stamp.sh --stamp FILE [--output FILE]... [--setting TEXT]... INPUT... -- COMMAND...
set -euo pipefail

stamp=""
outputs=()
settings=()
inputs=()
while [ $# -gt 0 ]; do
  case "$1" in
    --stamp) stamp=$2; shift 2 ;;
    --output) outputs+=("$2"); shift 2 ;;
    --setting) settings+=("$2"); shift 2 ;;
    --) shift; break ;;
    *) inputs+=("$1"); shift ;;
  esac
done
if [ -z "$stamp" ] || [ $# -eq 0 ]; then
  echo "stamp.sh: give --stamp FILE and a command after --" >&2
  exit 2
fi

# Digest of settings, input names and input contents
digest=$(
  {
    printf 'setting %s\n' "${settings[@]+"${settings[@]}"}"
    for input in "${inputs[@]+"${inputs[@]}"}"; do
      if [ ! -f "$input" ]; then
        echo "stamp.sh: missing input $input" >&2
        exit 1
      fi
      printf 'input %s %s\n' "$input" "$(sha256sum < "$input" | cut -d' ' -f1)"
    done
  } | sha256sum | cut -d' ' -f1
)

current=yes
[ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ] || current=no
for output in "${outputs[@]+"${outputs[@]}"}"; do
  [ -e "$output" ] || current=no
done
if [ $current = yes ]; then
  echo "$(basename "$stamp" .stamp): up to date"
  exit 0
fi

rm -f "$stamp"
mkdir -p "$(dirname "$stamp")"
start=$(date +%s)
"$@"
echo "$digest" > "$stamp"
echo "$(basename "$stamp" .stamp): done in $(( $(date +%s) - start )) s"
