#!/bin/sh
# A recipe that names make's own variable runs even under make -n, so recipes recurse through here.
exec make "$@"
