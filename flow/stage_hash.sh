#!/usr/bin/env bash
# stage_hash.sh check|save NAME OUTPUT INPUT...
# a stage is redone only when the content of an input or FLOW_SETTINGS changes
set -euo pipefail

action=$1
name=$2
output=$3
shift 3
stamp=${FLOW_BUILD:?}/hash/$name.sha256
mkdir -p "$(dirname "$stamp")"

case $action in
  check)
    digest=$({
      printf '%s\n' "${FLOW_SETTINGS:-}"
      for input in "$@"; do
        printf '%s ' "$input"
        sha256sum < "$input"
      done
    } | sha256sum | cut -d' ' -f1)
    echo "$digest" > "$stamp.pending"
    [[ -f $output && -f $stamp && $(cat "$stamp") == "$digest" ]]
    ;;
  save)
    [[ -s $output ]] || { echo "$name wrote no $output"; exit 1; }
    mv "$stamp.pending" "$stamp"
    ;;
  *)
    echo "unknown action $action"
    exit 2
    ;;
esac
