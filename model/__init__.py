"""Utila-ULC reference model"""
