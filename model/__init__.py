"""Reference model of the Dojran-LEX link engine."""
