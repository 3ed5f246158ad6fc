#!/bin/bash
# Team tools present
set -euo pipefail

status=0
for tool in signoff gatesyn laypnr eqcheck openroad; do
  if ! command -v "$tool" > /dev/null 2>&1; then
    echo "tools: $tool is missing from PATH; it comes with the machine and no registry carries it"
    status=1
    continue
  fi
  case $tool in
    openroad) version=$(openroad -version 2>&1 | head -1) ;;
    signoff) version=$(signoff --version 2>&1 | head -1 || true) ;;
    *) version=$("$tool" --version 2>&1 | head -1) ;;
  esac
  echo "tools: $tool $version"
done
exit $status
