#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run_models.sh   Build and check the Murphi protocol models
# -----------------------------------------------------------------------------
set -euo pipefail

here="$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)"
sources="${MODEL_SOURCE_DIR:-${here}}"
build="${1:-${here}/../../build/murphi}"
shift || true
limit="${MODEL_TIME_LIMIT:-300}"
models="${*:-lzd_messages lzd_rollback}"

for tool in rumur cc timeout; do
  if ! command -v "${tool}" > /dev/null; then
    echo "run_models: ${tool} not found" >&2
    exit 2
  fi
done

mkdir -p "${build}"
status=0

for model in ${models}; do
  source_file="${sources}/${model}.m"
  if [[ ! -f "${source_file}" ]]; then
    echo "run_models: ${source_file} missing" >&2
    exit 2
  fi

  # generate and compile the verifier
  rumur --threads 1 --deadlock-detection stuck --pack-state off --output "${build}/${model}.c" "${source_file}"
  cc -std=gnu11 -O2 -mcx16 -o "${build}/${model}" "${build}/${model}.c" -lpthread

  # check, with a hard time limit
  start=$(date +%s)
  set +e
  timeout "${limit}" "${build}/${model}" > "${build}/${model}.log" 2>&1
  code=$?
  set -e
  seconds=$(( $(date +%s) - start ))

  if [[ ${code} -eq 124 ]]; then
    echo "FAIL ${model}: no result within ${limit} s"
    status=1
  elif [[ ${code} -ne 0 ]] || ! grep -q "No error found" "${build}/${model}.log"; then
    tail -n 60 "${build}/${model}.log"
    echo "FAIL ${model}: exit ${code} after ${seconds} s, log ${build}/${model}.log"
    status=1
  else
    states=$(grep -Eo '[0-9]+ states' "${build}/${model}.log" | tail -n 1)
    echo "PASS ${model}: ${states}, ${seconds} s"
  fi
done

exit ${status}
