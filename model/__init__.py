"""Bit-exact reference model of Parowan-FSYNC."""
