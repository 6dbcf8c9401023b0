"""Bit-exact reference models of the focus-bracket alignment block."""
