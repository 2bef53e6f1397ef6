#!/bin/sh
# Stand-in for a sign-off run that ends OPEN, for the self-check of make's verdict lines only
echo "FAIL  goals        1 of 2 items passed"
echo "SIGNOFF OPEN pyroxene_l2c_lp: every failed item is listed in tb/pending"
