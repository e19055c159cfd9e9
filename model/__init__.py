"""Bit-exact reference model of fulton-emb."""
