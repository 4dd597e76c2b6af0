"""Reference model of the Shrew-GCD decoder"""
