#!/bin/bash
# Packages that CI and the release install before their checks.
set -u
export DEBIAN_FRONTEND=noninteractive
status=0

apt-get update -qq || { echo "apt-get update failed"; status=1; }
apt-get install -y -qq --no-install-recommends make g++ perl ccache > /dev/null \
  || { echo "apt-get install failed"; status=1; }
# A system Python that is marked externally managed refuses a plain install,
# so the install is tried again with its override.
pip_install="python3 -m pip install --quiet --disable-pip-version-check --no-cache-dir"
$pip_install numpy pytest 2> /dev/null \
  || $pip_install --break-system-packages numpy pytest \
  || { echo "pip install failed"; status=1; }

exit $status
