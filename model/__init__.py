"""Bit-accurate model of the Louth-BEQ datapath and job flow."""
