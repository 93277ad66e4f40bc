# Own checks of the 1 GHz grade
